Early branch lengths in the clock report
========================================

The five single-port SRAMs are clocked about 1.25 ns ahead of the
registers that capture their read data, from a trunk net of ``clk`` that
clocks no register (their early branch). The lane SRAMs hang on it through
their own gates ``g_lane[N].u_sram_gate.u_icg``, and the mask SRAMs
directly. In release 1.2 each SRAM pin or gate pin sits on the trunk net
itself. The compact derivative buffers each branch, so that no clock net
from a driver to an SRAM or to its gate is longer than the level's
``early_branch_max`` (400 um for ``mortirolo_bpc_compact``, 0 and so
unbounded for ``mortirolo_bpc``).

The clock report (``make clock-report``) now climbs from every single-port
SRAM clock pin to its trunk net. A buffer or clock gate whose output net has
a single load belongs to the branch, so the branch buffers are found by
connectivity, whatever their names. The first cell input that sits on the
trunk net is the tap (the first buffer's input, or the gate or SRAM pin
where the branch has no buffer). The report then writes one row a branch,
into ``clock_report.txt`` and ``early_branches.txt`` of the stage folder:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Content
   * - ``stub_um``
     - Manhattan distance from the tap to the nearest other pin of the trunk net
   * - ``buffers``
     - branch buffers between the tap and the SRAM
   * - ``branch_nets_um``
     - routed length of every net below the tap, from the tap down, taken from
       the net's wire in the database, or the half-perimeter of its pins where
       a net has no wire (marked so in the row)
   * - ``longest_um``
     - the longest of those nets

Where the SRAM pin or gate pin sits on the trunk net, the whole trunk net is
the clock wire from its driver to that pin, so its routed length is listed
first and marked ``trunk``. With a bound above 0, every net and every stub
longer than the bound is a fault and the report exits 1. The bound comes
from the level's settings, and ``EARLY_BRANCH_MAX`` in the environment
overrides it for a test.

Runs on the release 1.2 base
----------------------------

Both runs read copies of the release 1.2 base's final database, SPEF and
DEF (``build/final``) in a folder of their own (``COPY`` below), through the
clock-report rule on cores 8 to 11. The ``-o`` options keep make from
rebuilding the copied database::

  make LEVEL=mortirolo_bpc BUILD=$COPY CPUS=8-11 THREADS=4 \
    -o $COPY/final/mortirolo_bpc.def -o $COPY/final/mortirolo_bpc.spef clock-report
  make LEVEL=mortirolo_bpc BUILD=$COPY CPUS=8-11 THREADS=4 EARLY_BRANCH_MAX=400 \
    -o $COPY/final/mortirolo_bpc.def -o $COPY/final/mortirolo_bpc.spef clock-report

At the released level the report passes and lists the five branches. The
rest of the report is the same, line for line, as the release build's own
``clock_report.log``::

  early branches, unbounded
  sram                                       trunk_net                 stub_um buffers longest_um branch_nets_um
  g_lane[0].u_lane.u_block_sram.u_macro      clknet_2_0__f_clk           554.0       0     2498.4 2498.4 (trunk) 89.5
  g_lane[1].u_lane.u_block_sram.u_macro      clknet_0_clk               1369.8       0     2385.4 2385.4 (trunk) 121.3
  g_lane[2].u_lane.u_block_sram.u_macro      clknet_leaf_1_clk           488.0       0     1519.2 1519.2 (trunk) 96.7
  u_mask_prop.g_sram[0].u_sram.u_macro       clknet_2_0__f_clk           436.9       0     2498.4 2498.4 (trunk)
  u_mask_prop.g_sram[1].u_sram.u_macro       clknet_leaf_2_clk           366.5       0     1468.9 1468.9 (trunk)
  clock_report: pass

With the bound at 400 um the same database fails with 9 faults. All five
trunk nets are over it, and so are four of the stubs. Mask SRAM 1's stub
(366.5 um) and the three gate nets (89.5 to 121.3 um) are under it::

  FAULT early branch of g_lane[1].u_lane.u_block_sram.u_macro: tap stub 1369.8 um from g_lane[1].u_sram_gate.u_icg/CLK to the nearest pin of clknet_0_clk, over 400 um
  FAULT early branch of g_lane[1].u_lane.u_block_sram.u_macro: trunk net clknet_0_clk has 2385.4 um of clock wire, over 400 um
  FAULT early branch of u_mask_prop.g_sram[0].u_sram.u_macro: tap stub 436.9 um from u_mask_prop.g_sram[0].u_sram.u_macro/A_CLK to the nearest pin of clknet_2_0__f_clk, over 400 um
  FAULT early branch of u_mask_prop.g_sram[1].u_sram.u_macro: trunk net clknet_leaf_2_clk has 1468.9 um of clock wire, over 400 um
  clock_report: FAIL, 9 fault(s)

Against the clock tree stage
----------------------------

The 468 to 1,476 um in the run record "Macro clock skew at 150 MHz" are the
clock tree stage's distances from the centre of the macro or gate to the
nearest pin of its trunk net. The stubs are measured from the pin itself,
so they come out 70 to 106 um shorter. The routed trunk nets are far longer,
because each also carries the wire to its other loads, and it is this whole
net that the bound holds where a pin sits on the trunk.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clock tree stage (um)
     - Stub (um)
     - Routed trunk net (um)
   * - lane 0
     - 620.7
     - 554.0
     - 2,498.4
   * - lane 1
     - 1,476.0
     - 1,369.8
     - 2,385.4
   * - lane 2
     - 563.4
     - 488.0
     - 1,519.2
   * - mask 0
     - 538.1
     - 436.9
     - 2,498.4
   * - mask 1
     - 467.8
     - 366.5
     - 1,468.9

Not checked
-----------

No branch buffer exists in release 1.2, so these runs do not walk a
buffered branch. The derivative's first final database is the test of that
path. The half-perimeter fallback ran once, on a copy of the report that
removes the routed wire of lane 0's gate net after reading the database.
The row then read ``89.3 (half-perimeter, no wire)`` against 89.5 um routed.
The stub is a straight distance between pin centres, so the trunk wire
that reaches a buffered tap is bounded only through it.
