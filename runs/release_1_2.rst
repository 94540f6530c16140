Release 1.2
===========

Release 1.2 is commit a59a1b3, the 150 MHz speed grade. It closes the
design of release 1.1 (commit d4bbcd1) at 6.667 ns with the same function,
testbench and cases, cycle counts, outline and pins. We cloned the commit
into an empty folder, with no build, and ran::

  make signoff SIGNOFF_FLAGS=--release CPUS=0-7 THREADS=8 ECO_CPUS=8-11

That rebuilt the base from synthesis to GDS and views, ran the sign-off
command on it by the release bars, ran the project's own checks, built the
respin on the routed base, ran the sign-off command on the respin by the
release bars, and built the hand-off. It took 3,619 s (60 minutes), from
07:22 to 08:22 UTC, and ended with exit 0. ``signoff/pending`` was empty.

Verdicts
--------

::

  SIGNOFF PASS mortirolo_bpc: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS mortirolo_bpc_respin: 32 passed; not applicable: rebuilt, levels

Both reports say ``release: true`` and list no check as not run. Excerpts
of both reports are in ``runs/excerpts/release_1_2_base.txt`` and
``runs/excerpts/release_1_2_respin.txt``, made by
``scripts/report_excerpt.py``. The final DEF of
the release run is the same file (checksum ``56a7202f``) as that of the two
``--record`` runs that wrote ``runs/signoff.csv``, and so is the respin's
DEF (``bfc2c205``); the figures of both reports equal the recorded ones.

The project's own checks in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report
     - pass: clk 13,456 sinks, 109 gates, 2 to 13 levels (2 on the SRAMs'
       early branches), register latency 2.341 to 2.567 ns, skew 226 ps;
       pclk 3 levels, skew 10 ps; 594 spare flops on ungated leaves, no
       register on an SRAM's early branch
   * - SRAM clock and hold, every corner
     - single-port SRAMs 1.230 to 1.816 ns ahead of the mean of their
       capture registers at slow (state SRAMs 0.17 to 0.21 ns), hold at
       the fast corner at least +1.470 ns at the reads and +0.094 ns at
       the inputs, single-port capture registers within 51 um of the pins
       that they read (the state SRAMs' within 152 um)
   * - gate enable paths, slow corner
     - 109 enables timed, worst +1.226 ns (from ``ld_valid_q`` of lane 2
       into its load gate)
   * - scan shift, base and respin
     - 8 chains each, 12,938 and 12,941 flops, 0 errors
   * - four-state run
     - 423 core and 141 APB samples and 109 gate enables (43,491
       samples), 0 unknown
   * - floorplan, pin and spare check
     - 0 failed; 181 pins at release 1.0's positions, 2,871 spares (3.10%)
       in 597 clusters, farthest cell 53.3 um
   * - hand-off
     - each change alone and both together EQUIVALENT (exit 0) with PATCH
       EQUAL and an empty XOR, respin LEF equal to the base's, manifest of
       commit a59a1b3 with a clean tree

Before and after
----------------

Release 1.1 figures come from its release run at 8.333 ns (run record
"Release 1.1"), release 1.2 figures from this run at 6.667 ns. Power is
sign-off's, on the run ``test=workload`` at the typical corner over the
whole run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (120 MHz)
     - Release 1.2 (150 MHz)
   * - Setup slack, func, slow / typ / fast
     - +1.050 / +2.616 / +3.402 ns
     - +0.274 / +1.746 / +2.467 ns
   * - Worst setup path, func, slow
     - lane 2 SRAM read into ``word_q[3]``
     - lane 0 ``pass_kind[1]`` to ``u_summary.scan_cleanup[29]``
   * - Lane SRAM reads, worst (layout extraction)
     - +1.050 ns (sign-off)
     - +0.334 ns
   * - Mask SRAM reads, worst (layout extraction)
     - not reported apart
     - +0.477 ns
   * - State SRAM reads, worst (layout extraction)
     - not reported apart
     - +0.816 ns
   * - Setup slack, scan modes, slow
     - +6.645 ns
     - +5.314 ns (respin +4.108 ns)
   * - Respin setup slack, func, slow
     - +0.379 ns
     - +0.272 ns
   * - Hold slack, fast, worst of all modes
     - +0.0867 ns
     - +0.0772 ns
   * - Clock latency, skew, port skew (sign-off)
     - 2.380 ns, 223 ps, 118 ps
     - 2.542 ns, 233 ps, 116 ps
   * - SRAM clock lead over capture registers
     - none (within 0.3 ns)
     - 1.230 to 1.816 ns (single-port), 0.17 to 0.21 ns (two-port)
   * - Clock gates
     - 4 unit and 102 bank gates
     - 4 unit, 3 lane SRAM and 102 bank gates
   * - Cells at synthesis, logic cells, placed cells
     - 79,674, 74,477, 97,934
     - 80,042, 75,395, 99,584
   * - Cell area, utilization at floorplan and final
     - 1,605,064 um2, 51.9%, 56.6%
     - 1,618,278 um2, 51.9%, 56.9%
   * - Wire length
     - 4.854 m
     - 4.933 m
   * - Workload power
     - 60.4 mW
     - 74.6 mW (respin 74.5 mW)
   * - Flops, clock network, combinational, SRAMs
     - 26.6, 18.6, 5.2, 10.0 mW
     - 33.1, 22.3, 6.7, 12.4 mW
   * - IR drop, VDD and VSS
     - 0.65 mV and 0.87 mV (0.073%)
     - 1.18 mV and 1.05 mV (0.099%)
   * - Coverage, lines and branches
     - 99.0%, 96.6%
     - 99.0%, 96.6%
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Respin cells (change 1, change 2)
     - 9, 27
     - 12, 27

The abstract of the hand-off, compared with release 1.1's by
``scripts/lef_compare.py``, has the same outline (3,617.28 x 1,205.82 um),
the same 183 pins with the same shapes and layers, and the same
obstructions; only the antenna data of 147 pins differ::

  outline 3617.28 BY 1205.82, 183 pins in the base, 183 in the respin
  LEF EQUAL BUT FOR ANTENNA DATA

No macro moved, so no move needs a record.

Power rises with the clock: 74.6 mW is 1.23 times release 1.1's 60.4 mW,
and the workload's energy falls slightly (125.5 against 127.1 uJ). The IR
drop rises with the power and stays under 0.1% of the supply.

The runs that led here
----------------------

- "First run at 150 MHz: where the time goes": release 1.1's RTL at
  6.667 ns fails only on the single-port SRAM reads after the clock tree
  (-0.690 ns), and every other class keeps at least +0.31 ns on the final
  database.
- "Macro clock skew at 150 MHz": each lane SRAM's own gate and the clock
  tree stage's SRAM clock lead take the reads from -0.676 to +0.334 ns at
  worst, with hold positive at both ends of every macro.
- "Respin trial at 150 MHz": four candidate bases, from -0.217 to
  +0.272 ns of respin setup by sign-off's extraction; the last was frozen.
- "Formal proofs of the surviving mutants on the release 1.2 RTL": mutants
  4, 30 and 92 proved equivalent again.
- "Extra DRC rules and the stricter antenna deck", section Release 1.2:
  0 markers on both GDS files.
- The two ``--record`` runs of commit a59a1b3's build wrote
  ``runs/signoff.csv``: base SIGNOFF PASS (30 checks and record), respin
  SIGNOFF PASS (31 checks and record).

Not run
-------

- The clock tree was not shortened, and a dedicated early trunk for the
  SRAMs was not tried (run record "Macro clock skew at 150 MHz").
- The MQ coder's successor rows were not looked up ahead; the loop kept
  +0.32 ns without it.
- The extra DRC rules and the stricter antenna deck ran on copies from the
  record build, not on the release run's own GDS files. Those copies have
  the same DEF files as the release run, and their GDS files have the same
  size and differ only in 3,192 bytes, the date stamps that the merge
  writes.
- Density was not checked, because the block has no metal fill and the
  chip adds it.
- The formal proofs of mutants 4, 30 and 92 run by hand, outside CI and
  outside this run.
- No chip-level run has read the hand-off views.
