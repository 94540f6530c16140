Depth of the lane logic band
============================

The floorplan places each lane's state SRAM 230 um below its lane SRAM,
the depth that the planned lane (about 2,000 flops) needs. The synthesized
lanes are about three times larger, and the placed picture shows lanes 0
and 2 spreading past their state SRAMs down to the south edge. We tried a
band of 480 um, which puts the state SRAMs just above the channel over the
mask SRAMs, on the same netlist (80,397 cells).

.. list-table::
   :header-rows: 1

   * - Band
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Wire length, legalized (m)
   * - 230 um
     - +0.876
     - -0.633
     - 4.365
   * - 480 um
     - +0.731
     - -0.630
     - 4.328

The difference in wire length is under 1%, and the difference in WNS lies
inside the spread of about 1 ns that one netlist shows between placements
(``placement_spread.rst``). The worst paths are inside the lanes' control
logic, not on the SRAM paths, so the band stays at 230 um. It is revisited
when the outline is frozen, with the routed congestion of both.
