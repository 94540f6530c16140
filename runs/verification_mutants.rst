Mutants and the scaler's lane word
==================================

The mutant check runs the testbench on the RTL as Yosys reads it and
then on 30 mutants over all modules and 20 in control logic. Its first
run stopped before any mutant was drawn, because the unmutated design
already failed the workload run::

  ERROR [workload, cycle 2713, 22607.4 ns] block 0 of tile 0, expected word 1
  of the case (kind 2 block 0 tile bit 0 last 0 data 00000005), got kind 2
  block 0 tile bit 0 last 0 data 00000004

The same bench passed all 12 runs on the RTL itself, so the RTL and the
design that synthesis reads from it behaved differently.

Cause
-----

We read the RTL with the check's own script but kept the hierarchy, and
simulated it with one unit at a time put back as RTL. The lanes, the MQ
coder, the mask propagator, the merger and the register files made no
difference. With the scaler put back the workload passed, so the cause
was in the scaler. A trace of its lane load port showed that only row 0
of each lane word arrived, for example:

.. list-table::
   :header-rows: 1

   * - Lane word
     - RTL
     - Yosys-read design
   * - 0x00
     - ``0007000000000000``
     - ``0000000000000000``
   * - 0x04
     - ``0000000000008006``
     - ``0000000000008006``
   * - 0x0f
     - ``804200040004017f``
     - ``000000000000017f``

The scaler packed each beat into its word with a part-select at a
variable offset as the target::

  ld_data[16*s1_row +: 16] <= s2_word;

Yosys turns this into a masked shift and writes the shifted data back out
as a part-select of the 16-bit beat with the base ``-16 * s1_row``. By the
language rules a negative base shifts the beat up, and Icarus reads it so.
Verilator reads any negative base as 0, so rows 1 to 3 were masked to zero.
A wrong row changes the coded data of every block, and the first pass
length was the first word to differ. A gate netlist mapped from the shift
cell would keep the rows, but we did not simulate one here.

Fix
---

The row is now chosen by a loop over four constant slices, so that no
variable offset is left for either reading (``rtl/bpc_scaler.sv``, the
lane word in stage 2). The design as Yosys reads it and writes it back
now has no part-select with a negative base. After the change:

- the bench passes all 12 runs on the RTL, at 4.916 cycles per
  coefficient as before;
- the unit benches pass (scaler and mask propagator on every case, the
  lane on ``mixed`` and ``workload``, the MQ coder with ``--quick``);
- the unmutated design passes every run in the mutant check.

Mutants
-------

With the fix, 25 of the 30 mutants over all modules were caught, one
short of the bar. Mutant 28 kept the scaler's drain count of tile bit 1
from counting. The third tile of a case waits on the count of bit 0, and
no case has a fourth tile, so nothing waited on bit 1. The bench can now
play a case several times without a reset (``+replays=N``), and the
``deep_flat`` run plays its case twice. Tile 3 then waits for tile 1, and
with mutant 28 it waits forever, which the watchdog reports. That run now
simulates 1 ms instead of 0.59 ms, and all 12 runs together took 9 to 12 s
of wall time on a shared machine.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - before the fix
     - not drawn (unmutated design fails)
     - not drawn
   * - fix, bench as before
     - 25 of 30 (83.3%, bar 85%)
     - 18 of 20 (90%, bar 70%)
   * - fix, ``deep_flat`` played twice
     - 26 of 30 (86.7%)
     - 18 of 20 (90%)

Coverage stayed at 99.0% of lines and 98.1% of branches. Both runs with
the fix had the same draw. Three mutants of each draw were
proved equivalent, and two (9 and 20, idle SRAM pins) were set aside by
the check's rule and drawn again.

Survivors
---------

No short test reaches the six survivors below. Four change only when a
word leaves and two can never change an output.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Why no test catches it
   * - 2
     - ``bpc_lane_scan.sv:110``, ``needed[4]`` stuck at 1 (lane 2)
     - The scan also fetches column 4 as a neighbour when it holds no
       significant coefficient. The context unit finds nothing to code
       there, so the words are the same and only their timing moves
       (5.144 cycles per coefficient over the workload against 5.123).
   * - 25
     - ``bpc_lane_scan.sv:233``, ``stripe_in_flight[2]`` set at scan start
       (lane 1)
     - The next stripe takes column 2 above it as possibly significant and
       fetches a few more columns. Timing only (5.127 against 5.123).
   * - 103
     - ``bpc_lane_coder.sv:607``, ``after_valid`` stuck at 0 (lane 1)
     - After a quiet column leaves the right register, the column behind
       it is loaded a cycle later by the refill. Timing only (5.124
       against 5.123).
   * - 92
     - ``bpc_lane_summary.sv:60``, ``update_valid`` inverted for
       ``applied_rows`` (lane 2)
     - ``applied_rows`` is only read with an update, and it then holds the
       value of the cycle before. ``update_rows`` depends only on the pass
       kind, and every pass begins with cycles without an update while the
       first columns are fetched, so the held value is always right.
   * - 4
     - ``bpc_mq_byte_out.sv:157``, ``upper`` not reset (lane 2)
     - Every block starts with a start op that clears ``upper`` before
       any decision or flush reads it.
   * - 32
     - ``bpc_mq_byte_out.sv:34``, bit 12 of the shifted operand inverted
       (lane 0)
     - That bit is bit 1 of the zeros below C. The first byte window
       starts at bit 24 - CT and CT never exceeds 12, so it is never read.
       The proof did not finish within its minute.

Not checked
-----------

The gate netlist was not simulated, and the synthesized netlist in the
build is older than this change, so synthesis has to run again before
gate simulation and equivalence. Only the default draw of mutants was run.
