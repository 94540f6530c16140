First trial of clock tree and routing
=====================================

The first placed database of the full RTL was taken on through the clock
tree, global and detailed routing, to see whether the floorplan routes and
where hold will bind. Both corners were loaded: setup at slow
(1.08 V, 125 C), hold at fast (1.32 V, -40 C).

Clock tree
----------

Leaves were limited to eight sinks, the kit's fanout limit, and skew to
200 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Latency (ps)
     - Skew (ps)
     - Worst slew at a register (ps)
   * - clk
     - 12,356
     - 1,825 to 2,034
     - 209
     - 99
   * - pclk
     - 103
     - 543 to 551
     - 9
     - 47

The lane and scaler gates are reached about 1.25 ns before the last
register, which the skew reports count as skew. Hold repair then found 431
endpoints at the fast corner and closed them with 593 buffers, to a hold
slack of +0.100 ns with setup at +0.803 ns.

Routing
-------

Global routing left 70 gcell edges over the reduced capacity of Metal2 and
Metal3, every one with free tracks left, so the channels and the lane
logic bands route. Detailed routing finished with no violations, 5.02 m of
wire and 670,490 vias, and the antenna check found nothing.

Extraction showed hold misses that the estimates had hidden, all at SRAM
inputs::

  Endpoint: g_lane[0].u_lane.u_state_sram.u_macro     -0.119   slack (VIOLATED)
  Endpoint: g_lane[2].u_lane.u_block_sram.u_macro     -0.106   slack (VIOLATED)
  Endpoint: u_mask_prop.g_sram[1].u_sram.u_macro      -0.087   slack (VIOLATED)

A repair on extracted wires with a 50 ps hold margin cured them.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - placed, ideal clocks
     - +0.603
     - -0.688
   * - clock tree, repaired
     - +0.803
     - +0.100
   * - detailed route, extracted
     - +0.873
     - -0.119
   * - repaired on extracted wires
     - +0.821
     - +0.052

Not checked: sign-off's own extraction and timing, the scan modes, DRC and
LVS of the GDS, and IR drop. The RTL has changed since this netlist.
