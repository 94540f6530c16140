Mutant survivors of the base design
===================================

The mutant check runs the testbench on the design as Yosys reads it,
flattened into one module. In that design only the ports, the SRAM macros
and the clock gate cells keep their names, so a test can only look at the
ports, and the sign-off bench is not allowed to look any further in.

Two fixes of the first round still stand. The scaler writes each lane
word by constant slices, because Verilator zeroed the rows of a variable
part-select that Yosys had turned into a shift with a negative base. The
``deep_flat`` run plays its case twice, so that tile 3 waits on the drain
count of tile bit 1. The whole sign-off run of the base then caught 26 of
30 mutants over all modules and 18 of 20 in control logic, and left six
survivors. This round answers them.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 8 30 36 26

   * - Mutant
     - Change
     - Answer
     - Result
   * - 2
     - ``bpc_lane_scan.sv:110``, ``needed[4]`` stuck at 1 (lane 2)
     - fetch check at the lane SRAM
     - caught in all 12 runs
   * - 25
     - ``bpc_lane_scan.sv:233``, ``stripe_in_flight[2]`` set at scan start
       (lane 1)
     - fetch check at the lane SRAM
     - caught in all 12 runs
   * - 4
     - ``bpc_mq_byte_out.sv:157``, ``upper`` not reset (lane 2)
     - miter of the byte-out stage from any inputs
     - proved equivalent
   * - 32
     - ``bpc_mq_byte_out.sv:34``, bit 12 of the window operand inverted
       (lane 0)
     - equivalence of every matched signal of the byte-out stage
     - proved equivalent
   * - 92
     - ``bpc_lane_summary.sv:60``, ``update_valid`` inverted for
       ``applied_rows`` (lane 2)
     - property of the lane, then a miter of the summary under it
     - proved equivalent
   * - 103
     - ``bpc_lane_coder.sv:607``, ``after_valid`` stuck at 0 (lane 1)
     - lane cycle check against figures recorded from the RTL
     - caught in 8 of 9 cases

The fetch check catches 2 and 25 only when it is compiled with the bench,
and the sign-off bench may not compile it (see below). The sign-off
figures of the committed bench are therefore still 26 of 30 and 18 of 20.

Fetch check
-----------

Mutants 2 and 25 make a lane fetch stripe columns that it has no use for.
The words on ``cs_*`` stay the same and only their timing moves, so no
port test can tell them from the design. The specification does say
which columns a pass fetches: the columns that the pass can code, plus
their significant neighbours. We check exactly that at the pins of each
lane SRAM (``tb/mortirolo_bpc_checks.sv``), which keep their names in
every form of the design.

The check records the words that the scaler loads into each half, takes
the tile's shift from the bench, and codes the block's significance
through all its passes the way the standard does. Every read of the half
is a column fetch. The check then splits the list of fetches into the
block's passes in order. A pass must fetch every column that it codes, in
address order. Besides those it may fetch a significant column beside a
column that it codes, for the signs. In SP it may also fetch an
insignificant column beside or below a column that this pass has fetched,
because the scan cannot know yet what that column gains. MR may fetch any
column with a significant coefficient. Where more than one split fits, the
check keeps every position at which the next pass may start. A block
fails when no split reaches its last fetch.

On the RTL the check passes in all 12 runs and adds about 1 s to them
(9.2 s against 8.4 s for all runs on one core, built as sign-off builds
the bench). On the mutated design each
mutant fails every run, for example with the mutant's own command from
the whole run, adapted to a bench built with the check::

  ERROR [workload, cycle 21490, 179080.3 ns] lane 2: block of tile 0 in half 0,
  SP pass of plane 11 (pass 31 of 67) from fetch 3426 of 9027 (column 53):
  column 228 (stripe 7, column 4) fetched with nothing to code

  ERROR [r2, cycle 17243, 143690.1 ns] lane 1: block of tile 0 in half 0,
  SP pass of plane 12 (pass 1 of 40) from fetch 256 of 5400 (column 13):
  column 33 (stripe 1, column 1) fetched with nothing to code

With the check in the bench's files, the sign-off run
(``--only lock,design,bench,coverage,mutants``) caught both, and failed
its design check::

  FAIL  design       13 of 14 items passed, 1 s
          fail bench/inside: 1 places where the bench reaches inside the design:
          tb/mortirolo_bpc_checks.sv:332 bind RM_IHPSG13_1P_512x64_c2_bm_bist
  PASS  mutants      2 of 2 items passed, 727 s

A failing design check would stop every landing, so the check left the
bench again. ``tb/mortirolo_bpc_checks_run.py`` builds the top-level bench
with it and runs the 12 runs of ``design.json``, on the RTL or, with
``--design``, on a flattened design such as the mutant check's.

Proofs
------

``tb/formal/prove_mutants.sh`` reads each module as the mutant check
does, applies the mutant to Yosys's cell (``tb/formal/mutate.py``) and
proves the two versions equal. Every proof has a control that must fail,
to show that the setup can see a difference.

Mutant 32 inverts a constant bit of the window operand below C. The window
starts at bit 24 - CT and CT is a 4-bit register, so no window reaches
that bit. The registers of both versions are matched by name and all 277
matched signals are proved equal. The control, which forces a bit that the
window does read, leaves 1 of 277 unproven.

Mutant 4 leaves ``upper`` without reset. A reset sets CT to 12, and the
bits of ``upper`` above CT never reach a byte or the next value of
``upper``, so the stale value is harmless even without a start op. A
miter of the byte-out stage and its mutant, with free inputs after one
reset, is proved by PDR in 5 s. The control, which leaves CT without reset
too, fails at step 7.

Mutant 92 holds ``applied_rows`` through the cycles with an update
instead of loading it. That is the same as long as ``update_rows`` never
changes in a cycle with an update. We proved this property on the whole
lane, with SRAM read data left free (13 s), and then proved a miter of the
summary module and its mutant under it (54 s). The lane control, which
asserts that no update ever happens, fails at step 14, so updates are
reached after a reset. The miter control, with ``update_rows`` left free,
fails at step 3.

Mutant 103
----------

After a quiet column leaves the right register, the column behind it waits
one cycle for the refill. The code-stream words are the same in every run.
Over the workload the whole run takes 251,868 cycles against 251,809, and
the measured figure even improves from 4.916 to 4.915 cycles a
coefficient. The fetch spans of single blocks move by 0 to 32 cycles
without back-pressure and by -233 to +366 cycles with it. The stall only
costs a cycle where the column queue is two deep behind a quiet column,
which happens when the decision FIFO is full, so the FIFO hides most of it. The
specification's cost model (about one cycle a decision) holds for both
versions, and the model counts no cycles, so no test from either can see
it, and it is not equivalent. The lane cycle check
(``tb/unit/bpc_lane_cycles_run.py``, run record *Lane cycle check for
mutant 103*) codes
each block of the base cases alone in the lane and compares its cycles,
from dispatch to last word, with figures recorded from the unmutated RTL.
It catches 103 in 8 of 9 cases, where 171 of 285 blocks take 1 to 28
cycles more. It runs in ``make units``, outside the sign-off bench.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Design check
   * - whole sign-off run of the base
     - 26 of 30 (86.7%)
     - 18 of 20 (90%)
     - pass
   * - fetch check in the bench
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
     - fail (bench/inside)
   * - committed bench, fetch check in its own runner
     - 26 of 30 by the whole run's figures
     - 18 of 20
     - pass (``--only lock,design,bench``)

Open and not checked
--------------------

- Mutants 2 and 25 still count as survivors in sign-off. The fetch check
  catches them through its own runner, which ``make units``, and so CI,
  now runs over all twelve bench runs (about 35 s).
- Mutant 103 is caught only by the lane cycle check, whose figures come
  from the RTL, not from the model, so sign-off still counts it as a
  survivor. It survives the respin's draw too, as do the other five,
  since both draws and both benches' base runs are the same (release run,
  ``runs/release_1_0.rst``).
- The proofs of 4, 32 and 92 are our own. The mutant check still lists
  them as survivors, because its proof on the whole design did not finish
  within its minute.
- The fetch check knows the base's contexts only. With style bit 3 set
  the respin codes fewer columns in SP, so the check would need the
  vertically causal rule before it runs on the respin.
- The specification's section on skipping columns said that a column with
  nothing to code is read beside a visited column. The RTL reads it only
  when it holds a significant coefficient, as the section on context
  formation says, and the check follows that. The section now says so.
- The check was not run on gate netlists, and the mutant check's
  coverage figures were not rerun for the committed bench.
