Release 1.4: second respin
==========================

Release 1.4 is commit b7f37e8. It adds ``mortirolo_bpc_respin2``, the
second metal-only respin of the flight part (lane isolation, change 3, on
the routed database of ``mortirolo_bpc_respin``), beside the four levels of
release 1.3, which stay as built. The commit was cloned into an empty
folder, with no build, and this ran there with an empty ``HOME``::

  make -j2 signoff SIGNOFF_FLAGS="--release -j 7" CPUS=0-13 THREADS=8 ECO_CPUS=10-13

``-j2`` builds the two outlines side by side, each in its own build
folder. For each outline that rebuilt the base from synthesis to GDS and
views, ran the sign-off command on it by the release bars, ran the
project's own checks, built the first respin on the routed base and ran
the sign-off command on it; for the flight part it then built the second
respin on the first respin's routed database, ran its own checks and the
sign-off command on it, and wrote its change report; last, ``make
handoff`` laid the hand-off folders. The thread count of every layout run
is pinned at 8 (4 for the respins' layout and proofs), so the layouts
repeat exactly; the cores that they may use do not change them.
It took 10,108 s (168 minutes), from 05:45 to 08:34 UTC, and make ended with exit 2, from the killed run described below the
verdicts. ``signoff/pending`` was empty.

Verdicts
--------

::

  SIGNOFF PASS mortirolo_bpc: 30 passed; not applicable: lock, frozen, rebuilt, levels
  SIGNOFF PASS mortirolo_bpc_respin: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF PASS mortirolo_bpc_respin2: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF PASS mortirolo_bpc_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
  SIGNOFF PASS mortirolo_bpc_compact_respin: 31 passed; not applicable: lock, rebuilt, levels

The flight base's sign-off run of the make was killed by the kernel's
out-of-memory killer at about 06:09 UTC (``Killed`` in the log, after its
``routing`` check), while the compact base's sign-off run went on beside it
and the extra-rules DRC of the second respin (next section but one) ran on
the same machine: a minute-by-minute log of ``free`` showed 48,008 MB in
use of 48,327 MB, 319 MB available, at 06:09, and the DRC run held 6.4 GB
when it was stopped. The make went on with the rest, and ended with the exit
code of that one failure. The DRC run was stopped, and the same command as
the make's, ``signoff run signoff/mortirolo_bpc.toml --release -j 5 --out
build/signoff/full``, ran again on the same build and checkout from
06:44 to 07:31 UTC, beside the respins' runs, and gave the verdict above. After the
DRC run was stopped, two or three sign-off runs side by side held up to 43
GB here; a release run with
``-j2`` wants the machine to itself.

Every report says ``release: true`` and lists no check as not run. The
clean checkout stood outside the folder that holds the lock, so each run
marked ``lock`` as not applicable. The lock was compared on a second clean
checkout of the release commit beside the lock: ``signoff run
signoff/LEVEL.toml --only lock`` passed for all five levels (3, 2, 2, 3
and 2 items), and ``signoff lock`` printed LOCK PASS (0 of 59 locked files
missing or changed, 0 pending rows off the locked list).

Excerpts of the five reports, made by ``scripts/report_excerpt.py``, are in
``runs/excerpts/release_1_4_base.txt``, ``release_1_4_respin.txt``,
``release_1_4_respin2.txt``, ``release_1_4_compact.txt`` and
``release_1_4_compact_respin.txt``.

The two release runs before it
------------------------------

Two earlier release runs, of commits 8aece07 and 8c35a3f, printed SIGNOFF
PASS for the four released levels and SIGNOFF FAIL for
``mortirolo_bpc_respin2`` with 30 checks passed and ``faults`` failed. The
report of the second names the cause::

  ERROR faults       1 of 3 items passed, 25 s
        error respin2_cell_moved: the command fails without the fault: make[1]: *** [eco/respin.mk:174: respin-xor-check] Error 1
        error respin2_gate_dropped: the command fails without the fault: make[1]: *** [eco/respin.mk:177: respin-patch-check] Error 1

A fault's command is a make target, run by the sign-off command in a copy
of the project. ``make respin2-signoff`` calls the respin rules in a make
whose command line sets ``RESPIN=build/respin2`` and
``RESPIN_BASE=build/respin/respin``, and make hands such variables to
every command that it runs, in ``MAKEFLAGS`` and in the environment. The
faults' ``make respin2-xor-check`` then took the first respin's GDS as the
base (``build/respin/respin``, absent from the copy), and ``make
respin2-patch-check`` compared the second respin's netlist with itself
patched once more (``PATCH DIFFERS``, 4 registers). In the ``--record`` run
of the second respin, which called ``signoff run`` straight from the
shell, all three faults passed. Commit 8c35a3f cleared ``MAKEFLAGS`` alone,
which was not enough; commit b7f37e8 also clears every variable of the
calling make's command line (``SIGNOFF`` in the ``Makefile``). Before the
release run, ``make respin2-signoff SIGNOFF_FLAGS="--only faults -j 7"``,
the same path through make as the release run's, on the build of
8c35a3f's run with b7f37e8 checked out, gave ``PASS faults 3 of 3``, with
no stage rebuilt.

The released part stays as built
--------------------------------

The release run's final DEFs of the four released levels are the same
files as release 1.3's, so their figures are release 1.3's (and for the
flight part release 1.2's):

.. list-table::
   :header-rows: 1

   * - Level
     - final DEF, sha256 begins
     - release 1.3
   * - ``mortirolo_bpc``
     - ``56a7202f``
     - ``56a7202f``
   * - ``mortirolo_bpc_respin``
     - ``bfc2c205``
     - ``bfc2c205``
   * - ``mortirolo_bpc_compact``
     - ``ea703ed3``
     - ``ea703ed3``
   * - ``mortirolo_bpc_compact_respin``
     - ``c4aa8993``
     - ``c4aa8993``
   * - ``mortirolo_bpc_respin2``
     - ``f1719847``
     - new; the same file as the build of the ``--record`` run

The project's own checks in the same run: on each outline the floorplan
check (``check_floorplan: PASS (0 failed)``), the clock report
(``clock_report: pass``), the scan shift through all 8 chains of every
database, the four-state run (``FOURSTATE PASS`` on each base and on the
second respin, whose 7 new flops gave 6,300 samples, 0 unknown), each
change's equivalence proof (``EQUIVALENT`` for changes 1, 2 and 3 alone on
the base, for 1 and 2 together and for all three), ``XOR EMPTY`` on 11
layers below Metal1 for every respin against its base, ``LEF EQUAL`` for
every respin's abstract, the second respin's bench (12 runs, BENCH PASS)
and its change report (``CHANGE REPORT PASS`` at the slow and the fast
corner). All three hand-off folders (``build/handoff``,
``build/handoff_respin2`` and ``build/compact/handoff``) were laid, each
manifest naming commit b7f37e8 with a clean tree. The only error of the make
was the flight outline's status from its killed base sign-off run (below
the verdicts).

Second respin against the first
-------------------------------

Sign-off figures from the two release reports (``slack``, ``power``,
``electrical``), the rest from the second respin's layout log
(``build/respin2/respin/respin.log``), its change report
(``build/respin2/change_slow.txt`` and ``change_fast.txt``, sign-off's
parasitics) and the scan chain files of each database.

Worst slack by mode and corner (ns), setup with OCV:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - setup, first respin
     - setup, second respin
     - hold, first respin
     - hold, second respin
   * - func, slow
     - +0.272
     - +0.272
     - +0.230
     - +0.230
   * - func, typical
     - +1.746
     - +1.746
     - +0.152
     - +0.152
   * - func, fast
     - +2.467
     - +2.467
     - +0.077
     - +0.077
   * - scan shift and capture, slow
     - +4.108
     - +2.535
     - +0.230
     - +0.230
   * - scan shift and capture, typical
     - +5.201
     - +4.284
     - +0.152
     - +0.152
   * - scan shift and capture, fast
     - +5.771
     - +5.231
     - +0.077
     - +0.077

Worst paths:

- Functional setup, slow, both respins: ``g_lane[0].u_lane.pass_kind[1]``
  to ``g_lane[0].u_lane.u_summary.scan_cleanup[29]`` (+0.2716 and
  +0.2722 ns), a path that change 3 does not touch.
- Scan modes, setup, slow: the first respin's worst is a spare flop's
  scan path (+4.108 ns). The second respin's is the crossing of
  ``cfg_data[13]`` (``spare_104_0``, on ``pclk``, beside the register file)
  through its repeater and the decode to the core copy flop of lane 2
  (``spare_351_0``, on ``clk``, beside the scaler), +2.535 ns against its
  bound of one core period. In test modes every clock runs at the shift
  rate, so this path is timed as a single-cycle one there.
- Through change 3, slow (change report): the admission paths from the
  core copy through the lane choice to the scaler's mask rows, +0.608 ns
  (``u_scaler.g_mask_slot[0].g_mask_row[0].row_q[11]``); ``pclk`` paths
  through the register file's new cells at least +8.662 ns.
- Hold, fast: ``scan_in[2]`` to a scaler mask row's scan input in both
  (+0.0772 and +0.0769 ns); the worst through change 3 is +0.193 ns
  (``spare_314_0`` to the scan input of
  ``g_lane[1].u_lane.dsp_desc_style[2]``).

Cells of each change (``eco/README.rst``, section Second respin):

.. list-table::
   :header-rows: 1

   * - Change
     - cells
   * - 1, vertically causal context (``eco/vcausal.eco``)
     - 12
   * - 2, shift underrun (``eco/underrun.eco``)
     - 27
   * - 3, lane isolation (``eco/laneoff.eco``)
     - 29: 16 MUX2, 2 A21O, 3 NAND2, 1 NOR2, 7 scan flops (4 on
       ``pclk``, 3 on ``clk``), against the limit of 30

Free spares by domain (a spare is free while its output is on no net).
The totals by cell are the layout logs' counts before each change
(``build/respin/respin/respin.log``: 594 flops, 618 MUX2, 471 A21O, 594
NAND2, 594 NOR2; ``build/respin2/respin/respin.log``: 591, 596, 462, 592,
591); the split of the flops by clock is the trial's count from the
netlists (run record "Trial of change 3 on the first respin"):

.. list-table::
   :header-rows: 1

   * - Kind
     - base
     - first respin (used)
     - second respin (used)
   * - scan flop on a ``pclk`` leaf
     - 13
     - 12 (1)
     - 8 (4)
   * - scan flop on a ``clk`` leaf
     - 581
     - 579 (2)
     - 576 (3)
   * - MUX2
     - 618
     - 596 (22)
     - 580 (16)
   * - A21O
     - 471
     - 462 (9)
     - 460 (2)
   * - NAND2
     - 594
     - 592 (2)
     - 589 (3)
   * - NOR2
     - 594
     - 591 (3)
     - 590 (1)

The new nets that cross the block, at the slow corner with sign-off's
parasitics (limits from the kit's Liberty: 2.51 ns slew, 0.30 pF):

.. list-table::
   :header-rows: 1

   * - Net
     - driver
     - routed length
     - slew
     - capacitance
   * - ``u_regs.cfg_data[12]``
     - ``spare_183_0``
     - 902.6 um
     - 0.761 ns
     - 0.120 pF
   * - ``cfg_data_n12``
     - ``spare_268_1`` (NAND2 repeater)
     - 491.7 um
     - 0.721 ns
     - 0.070 pF
   * - ``u_regs.cfg_data[13]``
     - ``spare_104_0``
     - 997.5 um
     - 0.888 ns
     - 0.140 pF
   * - ``cfg_data_n13``
     - ``spare_229_1`` (NAND2 repeater)
     - 587.3 um
     - 0.829 ns
     - 0.080 pF
   * - ``cfg_take``
     - ``spare_231_1`` (NAND2 repeater)
     - 1,140.4 um
     - 1.361 ns
     - 0.140 pF
   * - ``lane2_out``
     - ``spare_310_2`` (NOR2, decode of lane 2)
     - 625.0 um
     - 1.113 ns
     - 0.080 pF
   * - ``u_core_regs.cfg_lane_out[0]`` to ``[2]``
     - ``spare_350_0``, ``spare_314_0``, ``spare_351_0``
     - 359.3, 252.4, 298.9 um
     - 0.447, 0.312, 0.336 ns
     - 0.070, 0.050, 0.050 pF

Every other net that the change drives or loads is at most 640 um long
(the tapped ``no_take`` net, ``_005758_``, which took two new loads), with a
slew of at most 0.780 ns and at most 0.120 pF. Each new flop keeps the clock leaf that the base gave it:
6, 6, 2 and 3 sinks on the ``pclk`` leaves of the four register-file
flops, one sink on each ``clk`` leaf of the three copy flops (limit 8).

Scan chains (flops a chain, from each database's chain file):

.. list-table::
   :header-rows: 1

   * - Chain
     - base
     - first respin
     - second respin
   * - 0
     - 1,838
     - 1,840
     - 1,840
   * - 1
     - 1,838
     - 1,838
     - 1,838
   * - 2
     - 1,838
     - 1,838
     - 1,839
   * - 3
     - 1,837
     - 1,837
     - 1,839
   * - 4, 5
     - 1,838
     - 1,838
     - 1,838
   * - 6
     - 1,837
     - 1,837
     - 1,837
   * - 7 (``pclk``)
     - 74
     - 75
     - 79

The scan shift ran through all 8 chains of the second respin in the order
of its netlist and passed.

Power on the workload at the typical corner (``power``): 74.554 mW against
74.542 mW for the first respin (limit 85): clock 22.334 and 22.324,
sequential 33.106 and 33.105, combinational 6.699 and 6.698, macros 12.415
in both. Wire length 4,955,702 um against 4,941,830 um, 191 nets rerouted
against the base (109 for the first respin), IR drop 0.099% in both.

Throughput with ``LANE_OFF`` at 0 is the first respin's: 4.916, 21.78 and
14.30. The bench's twelve runs of the second respin took 27.8 s of RTL
simulation in this run (``rtl_simulation_s``), under the 40 s that the
sign-off command advises; the ``--record`` run had taken 43 s on a loaded
machine. Every other figure of the second respin's report equals that of
the release run of 8c35a3f, which built the same final DEF. With one lane out, the ``rate`` case streamed the same three tiles
at 7.670 cycles a coefficient against 5.123 with three lanes, 1.497 times.

CI
--

``.ci/run`` on a clean clone of commit 8c35a3f, with an empty ``HOME``
and cores 8 to 14 (``CPUS=8-14 THREADS=7``), passed in 19 minutes 15 s: the
model check, the bench, coverage and mutants through the sign-off command,
the unit benches, and for each outline the flow through placement with the
floorplan check, the equivalence of the placed netlist and the early
sign-off of the base and the respin, and for the flight part the early
sign-off of the second respin. Commit b7f37e8 changes only how the
``Makefile`` calls the sign-off command. The same
CI, ``.ci/run``, passed on a clean clone of commit b9b48fd, which adds the
change picture's script and make target to the release commit, in 14
minutes 52 s with the same cores, while the release run signed off the
second respin.

Extra rules and the stricter antenna deck
-----------------------------------------

The kit's extra rules (862) and the stricter antenna deck found 0 markers
on the second respin's GDS from the build of the ``--record`` run, whose
final DEF is the release run's (run record "Extra DRC rules and the
stricter antenna deck", section Release 1.4). During the release run they
were started again on the GDS of the build of the release run of 8c35a3f
(the same final DEF; the two GDS files differ only in the BGNLIB record and
the 531 BGNSTR records, which hold write times, by a record-by-record byte
compare): the stricter antenna deck printed ``antenna_strict: 0
markers in all`` (05:53 to 06:24 UTC), and the extra rules were stopped
after 50 minutes, unfinished, to give their memory back to the release
run (above). The other levels' GDS files are release 1.3's, with 0
markers.

The runs that led here
----------------------

- "Trial of change 3 on the first respin": the free spares, the first form
  (-1.439 ns by the layout's extraction) and the kept form (+0.608 ns by
  sign-off's extraction through the change).
- The ``--record`` run of the second respin on the build of commit d5c392b
  wrote its rows of ``runs/signoff.csv`` (SIGNOFF PASS, 31 checks); its
  final DEF is the release run's.
- ``tb/laneoff_faults_run.py``: all ten faults of change 3 caught, the
  unchanged RTL passing (0 of 11 not as expected).
- The release runs of 8aece07 and 8c35a3f, above.

Not run
-------

- The extra DRC rules did not finish on the release run's GDS of the second
  respin; they ran to the end, with 0 markers, on the ``--record`` build's,
  whose final DEF is the same.
- Which lane is out can't be seen at the ports. The patched RTL's
  assertions see it; sign-off's gate-level runs do not check assertions.
- Metal density was not checked: the block has no fill, and the chip adds
  it (integration notes).
- No chip-level run has read the second respin's hand-off.
