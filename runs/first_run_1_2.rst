First run at 150 MHz: where the time goes
=========================================

Before any change for release 1.2 we took the release 1.1 RTL through the
flow with the constraints at 6.667 ns: commit c22635f, which is the RTL of
release 1.1 with the new limits and constraints, built by ``make final``
with ``CPUS=0-7 THREADS=8``. The setup endpoints of each stage database
were then sorted into path classes by ``make path-classes``
(``scripts/path_classes.tcl``), at the slow corner with the stage's own
parasitics: placement estimates after placement and the clock tree, the
layout's extraction on the final database.

Failing endpoints
-----------------

After placement (ideal clocks) four classes fail, and after the clock tree
and its repair only the reads of the single-port SRAMs are left::

  stage place, mode func, slow corner: setup endpoints with slack below 0.0 ns, by class
  class                  ends  worst_ns     tns_ns  worst path
  context formation         2    -0.210     -0.258  g_lane[0].u_lane.pass_kind[0]$_DFFE_PP0P_/Q -> g_lane[0].u_lane.u_coder.right[9]$_DFFE_PP0P_/D
  lane SRAM read          192    -0.674   -128.567  g_lane[1].u_lane.u_block_sram.u_macro/A_DOUT[30] -> g_lane[1].u_lane.word_q[30]$_DFF_PP0_/D
  lane control             19    -0.207     -1.465  g_lane[0].u_lane.pass_kind[0]$_DFFE_PP0P_/Q -> g_lane[0].u_lane.g_queue_slot[5].column_q[9]$_DFFE_PP0P_/D
  mask SRAM read           64    -0.639    -40.574  u_mask_prop.g_sram[0].u_sram.u_macro/A_DOUT[14] -> u_mask_prop.g_sram[0].capture_q[14]$_DFF_PP0_/D

  stage cts, mode func, slow corner: setup endpoints with slack below 0.0 ns, by class
  lane SRAM read          192    -0.690   -116.662  g_lane[2].u_lane.u_block_sram.u_macro/A_DOUT[1] -> g_lane[2].u_lane.word_q[1]$_DFF_PP0_/D
  mask SRAM read           64    -0.657    -38.934  u_mask_prop.g_sram[0].u_sram.u_macro/A_DOUT[31] -> u_mask_prop.g_sram[0].capture_q[31]$_DFF_PP0_/D

On the final database every class but the two SRAM reads passes. The table
lists every class with endpoints below +1.2 ns, so that it also shows what
respin change 1 and the 1.0 ns reserve have to work with.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Class
     - Ends
     - Worst (ns)
     - Worst path
   * - lane SRAM read
     - 192
     - -0.641
     - ``g_lane[2]`` ``A_DOUT[2]`` to ``word_q[2]``, no logic
   * - mask SRAM read
     - 64
     - -0.676
     - ``u_mask_prop.g_sram[0]`` ``A_DOUT[31]`` to ``capture_q[31]``
   * - summary bits
     - 955
     - +0.307
     - ``code_desc_small`` to ``u_summary.scan_cleanup[31]``
   * - MQ coder loop
     - 189
     - +0.321
     - ``u_mq.code_index[2]`` to ``u_mq.code_low[15]``
   * - state SRAM read
     - 27
     - +0.418
     - ``g_lane[2]`` ``B_DOUT[3]`` to ``state_q[3]``
   * - lane scan control
     - 133
     - +0.420
     - ``u_summary.scan_below_sig[4]`` to ``u_scan.pos[5]``
   * - lane control
     - 317
     - +0.443
     - ``u_scan.wait_valid`` to ``mem_addr[4]``
   * - context formation
     - 235
     - +0.469
     - ``u_coder.right_valid`` to ``u_coder.above_sign``
   * - mask propagator (ports)
     - 18
     - +0.479
     - ``mask_valid`` to ``mask_ready``
   * - MQ byte out
     - 99
     - +0.548
     - ``u_byte_out.upper[4]`` to ``upper[8]``
   * - decision FIFO
     - 27
     - +0.639
     - ``code_desc_index[4]`` to ``u_op_fifo.stage_ctx[11]``
   * - register file
     - 8
     - +0.773
     - core reset release to ``u_core_regs.snap_ack``
   * - lane output
     - 6
     - +0.871
     - core reset release to ``u_output.part_bytes[18]``
   * - scaler (ports)
     - 18
     - +0.972
     - ``u_scaler.fifo_rd_ptr`` to a mask row register
   * - merger (ports)
     - 21
     - +1.128
     - ``cs_ready`` to ``u_merge.cs_data[22]``
   * - clock gate enable
     - 1
     - +1.160
     - ``u_summary.applied_valid`` to a stripe gate's ``GATE``
   * - SRAM inputs
     - 0
     - above +1.2
     -

The macro inputs have no endpoint within 1.2 ns. Neither have the two scan
modes on the final database, at their 40 ns period::

  stage final, mode scan_shift, slow corner: setup endpoints with slack below 1.2 ns, by class
  class                  ends  worst_ns     tns_ns  worst path

  stage final, mode scan_capture, slow corner: setup endpoints with slack below 1.2 ns, by class
  class                  ends  worst_ns     tns_ns  worst path

The run was made twice, on the working tree that became commit c22635f and
again on a clean checkout of that commit, with the same figures at every
stage. The scan-mode tables are from the second.

What follows
------------

The SRAM reads have no logic to remove: the read data goes straight into a
register at the macro's pins, and the clock tree puts the macro and its
capture registers at about the same latency (the lane SRAM at 2.387 ns,
behind its lane gate, and its capture register at 2.24 ns). Useful skew is
the fix, as the plan expected: the five single-port macros are clocked
ahead of their capture registers, each lane SRAM through a gate of its
own on the trunk (run record "Macro clock skew at 150 MHz").

The MQ coder loop keeps +0.32 ns and context formation +0.47 ns on the
final database with no change to the RTL, so neither needs the successor
rows of the plan's example, and no flop is added for them. The paths that
change 1 lengthens are held 1.0 ns inside the period by the layout stages
instead (run record "Respin trial at 150 MHz").

Not run: the hold side by class (hold was repaired at every stage and
stayed above +0.09 ns at the fast corner), and sign-off on this database.
