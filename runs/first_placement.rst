First placement of the full RTL
===============================

The full RTL was synthesized, floorplanned by the 52% rule, given its power
grid, spare clusters and scan flops, placed with timing, stitched into
eight chains, repaired for slew, capacitance and a fanout of 8, and
legalized. Timing is at the slow corner (1.08 V, 125 C) with ideal clocks,
placement parasitics, 5% derates and 250 ps of setup uncertainty.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 3,538.1 x 1,179.4 um, 3,507.4 x 1,149.1 um
   * - Utilization at the floorplan
     - 52.0%
   * - Setup WNS, TNS (func)
     - +0.603 ns, 0
   * - Hold WNS (ideal clocks, no repair yet)
     - -0.688 ns
   * - Scan chains
     - 7 on clk of 1,685 or 1,686 flops, 1 on pclk of 74
   * - Spares
     - 2,732 cells in 575 clusters, 3.06%, farthest cell 54.7 um
   * - Channels between lane SRAMs
     - 288 um
   * - Repair
     - 839 buffers on 790 nets, 229 cells resized

The worst setup path runs from a lane's 512 x 64 SRAM into its read
register::

  g_lane[2].u_lane.u_block_sram.u_macro/A_DOUT[7]   6.753   6.753 ^
  rebuffer13921/X (sg13g2_buf_2)                     0.112   6.865 ^
  _081661_/Y (sg13g2_nor2b_1)                        0.138   7.003 ^
  _081662_/X (sg13g2_a21o_1)                         0.139   7.143 ^
  g_lane[2].u_lane.word_q[7]/D                               7.143
  library setup time                                -0.337   7.746
  slack (MET)                                                0.603

The read register has an enable, so a multiplexer stands between the SRAM
and the flop. It still meets, but it is the first path to lose margin once
the clock tree adds skew. An earlier run of the same flow, on RTL from a
few minutes before, had its worst path inside a lane's coder (a nand4_1
driving 75 fF took 1.2 ns) and met with 0.32 ns.

Port paths, with the outside delays of the specification, all meet:

.. list-table::
   :header-rows: 1

   * - Port group
     - Worst endpoint
     - Arrival (ns)
     - Slack (ns)
   * - south inputs (3.3 ns outside)
     - ``u_mask_prop.mask_ready``
     - 5.901
     - +1.787
   * - ``cs_ready`` (3.75 ns outside)
     - ``u_merge.cs_data[16]``
     - 5.418
     - +2.275
   * - APB inputs (12 ns outside)
     - ``u_regs.prdata[4]``
     - 15.584
     - +8.824
   * - ``coef_ready``, ``mask_ready``
     - ``coef_ready``
     - 0.797
     - +3.986
   * - code stream outputs
     - ``cs_block[5]``
     - 1.069
     - +3.264
   * - APB outputs
     - ``apb_prdata[10]``
     - 0.579
     - +12.171

Note that ``cs_ready`` passes 1.67 ns of logic before its first register,
so it is not registered at the pins as the plan intends. It is inside the
3.9 ns budget.

Not checked yet
---------------

Hold is not judged before the clock tree exists. Routing congestion has not
been measured, because global routing is not written yet. The share of the
spares will fall as the clock tree adds buffers.
