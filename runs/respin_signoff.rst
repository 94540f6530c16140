Respin sign-off on the frozen base
==================================

Both runs judged the respin database that ``make respin`` built on the
final base database of commit 86147d: the base with both changes wired on
33 spare cells, patch EQUAL, EQUIVALENT against the patched RTL, and an
empty XOR below Metal1.

First run: the old bench
------------------------

The first whole run of ``signoff/mortirolo_bpc_respin.toml`` (configuration
of commit e7a4e86, with the settings shared with the base) passed 26
checks, ``frozen``, ``drc``, ``lvs``, ``routing``, ``equiv``, ``crossings``
and timing in every mode and corner among them. It failed on five::

  FAIL  gatesim      0 of 6 items passed
        fail synth/case=respin_workload,stream: fails from ones: BENCH FAIL, after: ERROR word ffffffff for block 3f that no tile expects
  ERROR power        0 of 1 items passed
        error run: the bench does not build: %Error: Cannot find file containing module: 'eco/respin_tb.sv'
  FAIL  mutants      1 of 2 items passed
        fail all: 76.667 % (at least 85), 23 of 30 caught
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for mortirolo_bpc_respin

All five came from the bench, not the design. The old respin bench watched
``cs_*`` from time zero, so in the netlist runs that start every flop at
one or at random it counted the words that the start state put on the port
before the reset. The base bench, which passes the same runs, ignores the
port until the reset is released. Its three cases were also too few for
the mutant bar. ``power`` and ``ir`` could not build the bench because the
bench was replaced during the run, and ``record`` had no row yet.

The fix replaced the bench, not the design. The respin's bench is now the
base testbench patched for the respin, which runs all twelve base runs
with STATUS bit 3 predicted and the three respin cases
(``runs/respin_bench.rst``).

Second run: recorded
--------------------

The whole run with ``--record`` on a clean clone of commit 5096f6e, over
the same build, passed::

  PASS  gatesim      24 of 24 items passed, 1104 s
  PASS  ir           2 of 2 items passed, 1202 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mortirolo_bpc_respin: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures went into ``runs/signoff.csv``, and the pending row of the
respin was removed. That clone still had the underrun case with five tiles,
so the two ROI tiles that came after it were judged by the bench and
coverage check alone (``runs/respin_bench.rst``) until the release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (whole run, 86147d)
     - Respin (recorded run)
   * - Setup slack, func, slow
     - +1.011 ns
     - +0.243 ns
   * - Hold slack, fast, worst of all modes
     - +0.0853 ns
     - +0.0853 ns
   * - Router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Bench cycles a coefficient
     - 4.916
     - 4.916
   * - Coverage, lines and branches
     - 99.0%, 98.1%
     - 99.0%, 98.1%
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Power, IR drop
     - 113.3 mW, 0.095%
     - 113.2 mW, 0.095%

The worst hold path at the fast corner is the base's in both runs
(+0.08526 ns in the base, +0.08532 ns in the respin), so the reroute did
not eat into hold. Setup lost 0.77 ns. The new worst path runs from
``g_lane[2].u_lane.code_desc_style[3]`` through the change 1 multiplexer on
``spare_443_3``, 92 um from its nets, into ``g_lane[2].u_lane.queue_count[2]``.
It still meets the period with 0.243 ns to spare, so no timing ECO on the
respin was needed.

The six mutants that survived the respin's draw are the six that survived
the base's, because the draw is the same and the bench runs the same base
runs (``runs/verification_mutants.rst``).
