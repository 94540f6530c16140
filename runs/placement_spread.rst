Placement spread on one netlist
===============================

After the RTL moved on, a new synthesis (78,286 cells, 12,800 flops) placed
with a setup WNS of -0.371 ns and a TNS of -2.136 ns, where the previous
netlist had met with +0.603 ns. Six endpoints failed, all in lane 0's
``queue`` register array, all from one start point::

  g_lane[0].u_lane.pass_kind[1]/Q                      0.378   0.378 v
  _092322_/Y (sg13g2_nor2_1)        142 fF   1.810   1.471   2.907 ^
  _103345_/Y (sg13g2_nand4_1)                0.545   0.865   3.772 v
  _103346_/Y (sg13g2_nor2b_1)       126 fF   1.615   1.458   5.230 ^
  rebuffer7281/Y (sg13g2_inv_1)      68 fF   0.688   1.107   6.338 v
  _103740_/Y (sg13g2_a21oi_1)        58 fF   0.803   0.934   7.271 ^
  g_lane[0].u_lane.queue[135]/D                                8.085
  slack (VIOLATED)                                            -0.371

Cause
-----

The cells of this path were placed back and forth across the lane: from
x = 405 um to 708 um, up to the lane SRAM's edge at y = 764 um, and back
to x = 431 um before the register at x = 707 um. Four small gates drive
58 to 142 fF of wire each and take 4.9 ns between them. The logic depth
is ordinary, so the path is a placement detour rather than an RTL fault,
and setup repair has not run yet at this stage.

Check
-----

The same netlist was placed again with a change elsewhere (the spare
flops that take pclk) and with two other seeds of the global placement.

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Worst endpoint
   * - first draw
     - -0.371
     - -2.136
     - ``g_lane[0].u_lane.queue[135]``
   * - spare clocks changed
     - +0.714
     - 0
     - ``g_lane[2].u_lane.active``
   * - seed 2
     - +0.875
     - 0
     -
   * - seed 3
     - +0.704
     - 0
     -

The first draw was the outlier. No setting was changed for it. The spread
of about 1 ns is large for one netlist, so the placed WNS of a single run
is read with that margin, and setup repair after the clock tree (which
gained 0.2 ns in the routing trial) is counted on.
