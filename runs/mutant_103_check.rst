Lane cycle check for mutant 103
===============================

Mutant 103 holds ``after_valid`` in the context unit of lane 1 at 0. When
the column in the right register is quiet and the queue holds two more
columns, the unmutated lane takes the second of them into the right
register in the same cycle. The mutant leaves the right register empty
for a later refill. Every word on ``cs_*`` stays the same and only the
block's timing moves, so sign-off's bench, which sees the ports and checks
words, cannot catch it (*Mutant survivors of the base design*, section
Mutant 103).

A test therefore has to know exactly how many cycles a lane spends on a
block. The reference model gives no cycle counts, and the specification
gives none either. It states about one cycle per MQ decision and a start
three to four cycles after dispatch, which the mutant also meets. A model
that counts lane cycles exactly would have to repeat the lane's fetch
queue, window, decision FIFO, MQ coder stalls and output FIFO from the RTL,
so it would be a second copy of the RTL rather than a model of the
specification. We record the counts from the unmutated RTL instead. The
expected figures come from the RTL, not from the model, and the check
guards the lane's timing against change. It does not prove that timing
right.

The check
---------

``tb/unit/bpc_lane_cycles_tb.sv`` drives one ``bpc_lane`` behind the same
latch-and-AND clock gate as the top level. The model codes each bench
case and writes its trace. The bench then takes the case's blocks one at
a time. It claims a half of an idle lane, loads one SRAM word every four
cycles, dispatches the descriptor and holds ``out_ready`` high until the
block's last word has left and ``active`` has fallen. Dispatches and words
are logged at the falling edge with the cycle of the rising edge that
takes them.

``tb/unit/bpc_lane_cycles_run.py`` builds the bench with the simulator
from the files of ``design.json``, or from the same file names in another
folder given with ``--rtl``. For each block it compares every word, in
order, with the model's words, and the cycles from the dispatch to the
last word with the figure in ``tb/unit/bpc_lane_cycles.csv``. A block
without a figure, a figure without a block, a run that stops or a case
that takes more than 300 s fails. ``--record`` writes the measured figures
instead, and should only be used for a timing change that is intended and
has its own run record.

The figures were recorded from the RTL of commit 4156268, the first with
the per-stripe clock gates, on the nine base cases (285 blocks). Respin
cases are left out because the base lane codes style bit 3 as reserved.
``make units`` runs the check on all nine.

Commands::

  python3 tb/unit/bpc_lane_cycles_run.py --work WORK
  python3 tb/unit/bpc_lane_cycles_run.py --work WORK --rtl FOLDER [CASE ...]

The mutant was made on a copy of ``rtl/`` at commit 4156268 outside the
repository. Sign-off reports line 607, in the branch that drives the wire.
The only assignment that gives ``after_valid`` a non-zero value is now at
line 613, and it was changed from ``after_valid = second_valid;`` to
``after_valid = 1'b0;``. The unit bench has one lane, so the mutant sits
in the lane under test.

Results
-------

All runs used four cores (``taskset -c 0-3``). Each time includes the
build.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - RTL
     - Cases failing
     - Result
   * - commit 4156268
     - 0 of 9
     - 285 blocks, 2,093,278 cycles, 20.5 s
   * - commit 4156268, random start state (``+verilator+rand+reset+2``,
       seeds 1 and 2)
     - 0 of 9
     - same figures
   * - commit 1eed389, whose RTL is that of release 1.0 (66072b7), with
       the bench's ``scan_en`` line removed
     - 0 of 9
     - same figures
   * - mutant 103
     - 8 of 9
     - 171 blocks take 1 to 28 more cycles, 2,093,962 in all, 20.3 s
   * - mutant 2 (``needed[4]`` stuck at 1)
     - 9 of 9
     - counts differ, words unchanged
   * - mutant 25 (``stripe_in_flight[2]`` set at scan start)
     - 9 of 9
     - counts differ, words unchanged
   * - bit 0 of every code word whose top byte is FF inverted
     - r2_sequence (the only case run)
     - ``word 326 of 346 differs from the model's``
   * - ``--rtl`` naming a missing folder
     - all
     - ``RTL file /nonexistent/bpc_pkg.sv is missing``, exit 1

Per case on the mutant:

.. list-table::
   :header-rows: 1

   * - Case
     - Blocks
     - Blocks slower
     - Extra cycles
     - Largest on one block
   * - deep_flat
     - 57
     - 0
     - 0
     - 0
   * - dwt_order
     - 19
     - 19
     - 117
     - 10
   * - framing
     - 19
     - 15
     - 55
     - 12
   * - mixed
     - 57
     - 24
     - 90
     - 14
   * - r2_sequence
     - 19
     - 16
     - 42
     - 5
   * - random_1
     - 19
     - 12
     - 19
     - 3
   * - random_2
     - 19
     - 18
     - 48
     - 8
   * - random_3
     - 19
     - 17
     - 104
     - 28
   * - workload
     - 57
     - 50
     - 209
     - 17

The first lines of the mutant's run::

  deep_flat: 57 blocks, 64601 cycles, 61157 MQ decisions
  deep_flat: pass
  dwt_order: 19 blocks, 203591 cycles, 196991 MQ decisions
    tile 0 block 0: 11714 cycles, recorded 11707 (+7)
    tile 0 block 1: 12372 cycles, recorded 12362 (+10)
  ...
  r2_sequence: 19 blocks, 123358 cycles, 119519 MQ decisions
    tile 0 block 0: 12731 cycles, recorded 12726 (+5)
  ...
  1 passed, 8 failed

The mutant changes no count of ``deep_flat``, whose 57 blocks are 37
blocks without passes, the 19 blocks of tile 2 with about three planes
each and one 29-plane block. On the clean RTL the blocks take 1.04 cycles
per MQ decision over all cases, header and flush included, close to the
1.05 that the specification gives for the workload.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
   * - 103
     - no test
     - caught by the lane cycle check in 8 of 9 cases
   * - 2 and 25
     - caught by the fetch check
     - also caught by the lane cycle check in 9 of 9 cases

Open and not checked
--------------------

- The figures come from the RTL. A change that moves the lane's timing
  fails the check until the figures are recorded again, and a timing
  fault that was already in commit 4156268 passes.
- Sign-off still counts 103 as a survivor, because the check runs outside
  its bench, in ``make units``.
- The lane always starts idle and ``out_ready`` stays high. Loads during
  coding, back-pressure from the merger and the merger's and scaler's own
  timing are not covered.
- The mutant was applied to the only lane of the unit bench, not to lane 1
  of the whole design. The check was not run on gate netlists or on the
  respin RTL.
- ``make units`` was not run as a whole. At commit 4156268 the lane unit
  runner (``tb/unit/bpc_lane_run.py``) does not build, because its source
  list lacks the clock gate wrapper that the lane now instantiates, and
  make stops there before this check.
