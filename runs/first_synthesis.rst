First synthesis of the full RTL
===============================

The first synthesis of the whole RTL (three lanes) was run at the slow
corner (1.08 V, 125 C) against ``constraints/func.sdc``, with register
names kept. Cells by unit come from a second run that keeps the units as
modules. The RTL was still changing between runs, so the figures below are
from the run that the first placement used.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - lane 0
     - 22,208
     - 3,230
     - 323,335
   * - lane 1
     - 22,292
     - 3,230
     - 322,193
   * - lane 2
     - 22,393
     - 3,230
     - 323,475
   * - mask propagator
     - 5,030
     - 1,071
     - 85,782
   * - scaler
     - 2,652
     - 592
     - 47,439
   * - merger
     - 1,524
     - 354
     - 27,486
   * - register file (APB side)
     - 286
     - 72
     - 5,362
   * - core registers
     - 262
     - 90
     - 6,133
   * - top level (resets, clock gates)
     - 31
     - 4
     - 544
   * - total
     - 76,678
     - 11,873
     - 1,141,749

The block has 2.4 times the 32,000 cells of the plan, and each lane is
about 22,300 cells with 3,230 flops, against the plan's estimate of about
6,000 flops for the whole block. The netlist stays under the limit of 1.5
times the locked 64,000 cells. The estimate of the layout during synthesis
met 8.333 ns with 0.11 ns to spare.

Number of lanes
---------------

The plan keeps ``NUM_LANES`` at 3 unless another value comes nearer the
pair (32,000 cells, 8 SRAMs) by the sum of relative errors and still meets
the throughput target. With one lane at about 22,300 cells:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells (estimate)
     - SRAMs
     - Sum of relative errors
     - Throughput
   * - 2
     - 54,400
     - 6
     - 0.70 + 0.25 = 0.95
     - 7 cycles a coefficient, misses the target of 5
   * - 3
     - 76,678
     - 8
     - 1.40 + 0 = 1.40
     - meets the plan's budget
   * - 4
     - 98,900
     - 10
     - 2.09 + 0.25 = 2.34
     - meets

Two lanes come nearer the pair but cannot meet the throughput target, so
``NUM_LANES`` stays at 3.

Outline
-------

The cells take 1.31 mm2 as scan flops, against the plan's 0.64 mm2. By
the 52% rule the core is (1.315 + 0.782) / 0.52 = 4.03 mm2, and the 3:1
die with its 15 um margin comes to 3,538 x 1,179 um, against the plan's
2,925 x 975 um. The outline is not frozen yet.
