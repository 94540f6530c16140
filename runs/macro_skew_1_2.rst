Macro clock skew at 150 MHz
===========================

The first run at 6.667 ns left only the reads of the five single-port
SRAMs failing, by up to 0.69 ns after the clock tree (run record "First
run at 150 MHz: where the time goes"). A read goes straight from the macro
into a register at its pins, and the tree had clocked the macro and the
register alike: ``g_lane[2]``'s block SRAM at 2.387 ns, behind the lane
gate and six levels of its subtree, and ``word_q[1]`` at 2.24 ns::

  2.387 ^ g_lane[2].u_lane.u_block_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
  6.783   9.170 ^ g_lane[2].u_lane.u_block_sram.u_macro/A_DOUT[1]
          8.481   data required time
         -0.690   slack (VIOLATED)

Fix
---

Each lane's block SRAM got a clock gate of its own, ``g_lane[N].u_sram_gate``,
with the lane gate's enable and test enable (commit 40d6c0e), so it can
hang on the trunk instead of below the lane gate. The placement stage puts
that gate at the macro's clock pin, below the keep-out. The clock tree
stage keeps the clock pins of the five macros (through the lane SRAM
gates) out of the tree, and afterwards hangs each on the nearest trunk net
that gives it the SRAM clock lead over the mean of its capture registers
(``flow/sram_clocks.tcl``). The lead is 1.25 ns, derived from the kit's
Liberty in the specification's section Macro clock skew, and a net is kept
only once the lead measured on it lies between 1.10 and 1.75 ns. Trunk
nets are those reached from the clock port through buffers that clock no
register, so no flop shares a macro's early branch (review finding F5).

Three versions of the selection ran before this one was kept. The first
took the nearest net within 0.15 ns of a 1.2 ns lead, measured to the
net's driver: it found nets 411 to 750 um away and left leads of 1.07 to
1.50 ns, with sign-off's setup at +0.221 ns (``--only slack,electrical,clocks``
on the build of commit e608d08). Taken only within that narrow window, the
next base found nets up to 2,222 um away for lane 2. The kept version
measures the distance to the net's nearest pin, also takes nets that feed
clock gates, and tries candidates nearest first until the measured lead
fits, because the branch below a lane SRAM gate costs 0.2 to 0.6 ns with
its wire and is not known before the net is tried.

Results
-------

The figures after the fix are those of the build of commit 8faa94e, the
base that the respin trial ran on.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First run (c22635f)
     - After (8faa94e)
   * - lane SRAM reads, worst, layout extraction
     - -0.641 ns
     - +0.334 ns
   * - mask SRAM reads, worst, layout extraction
     - -0.676 ns
     - +0.477 ns
   * - state SRAM reads (no skew), layout extraction
     - +0.418 ns
     - +0.816 ns
   * - setup, func, slow, sign-off
     - not run
     - +0.274 ns (a summary path, no SRAM)
   * - hold, func, fast, sign-off
     - not run
     - +0.077 ns

The clock tree stage's table (``build/cts/sram_clocks.txt``)::

  sram_clock_pin                                 trunk_net            dist_um  sram_ns captures capture_ns lead_ns
  g_lane\[0\].u_lane.u_block_sram.u_macro/A_CLK  clknet_2_0__f_clk      620.7    1.078       64      2.440   1.361
  g_lane\[1\].u_lane.u_block_sram.u_macro/A_CLK  clknet_0_clk          1476.0    0.841       64      2.462   1.621
  g_lane\[2\].u_lane.u_block_sram.u_macro/A_CLK  clknet_leaf_1_clk      563.4    1.459       64      2.694   1.234
  u_mask_prop.g_sram\[0\].u_sram.u_macro/A_CLK   clknet_2_0__f_clk      538.1    1.350       32      2.807   1.458
  u_mask_prop.g_sram\[1\].u_sram.u_macro/A_CLK   clknet_leaf_2_clk      467.8    2.173       32      3.274   1.101

The clock report on the final database (``make clock-report``, which now
also writes ``sram_skew_CORNER.txt`` for every corner) reads, at the slow
and the fast corner, on the layout's extraction::

  corner slow: SRAM clock against the mean of its capture registers, worst slack at each end
  sram                                          sram_ns capture_ns  lead_ns read_setup read_hold input_hold
  g_lane\[0\].u_lane.u_block_sram.u_macro         1.057      2.453    1.396      0.512     4.757      0.631
  g_lane\[1\].u_lane.u_block_sram.u_macro         0.628      2.444    1.816      0.843     4.352      0.939
  g_lane\[2\].u_lane.u_block_sram.u_macro         1.193      2.424    1.230      0.334     4.927      0.511
  u_mask_prop.g_sram\[0\].u_sram.u_macro          0.782      2.469    1.686      0.820     4.506      1.001
  u_mask_prop.g_sram\[1\].u_sram.u_macro          1.255      2.531    1.276      0.477     4.898      1.016
  corner fast: ...
  g_lane\[0\].u_lane.u_block_sram.u_macro         0.558      1.150    0.592      4.310     1.639      0.277
  g_lane\[1\].u_lane.u_block_sram.u_macro         0.336      1.098    0.762      4.440     1.470      0.405
  g_lane\[2\].u_lane.u_block_sram.u_macro         0.586      1.111    0.525      4.242     1.707      0.230
  u_mask_prop.g_sram\[0\].u_sram.u_macro          0.430      1.155    0.725      4.431     1.540      0.417
  u_mask_prop.g_sram\[1\].u_sram.u_macro          0.674      1.210    0.536      4.283     1.713      0.357

Hold is positive at both ends of every macro at the fast corner: at least
+1.47 ns at the capture registers and +0.23 ns at the inputs, where the
lead adds to the margin that the hold repair gave.

Weak points
-----------

The upper trunk has few nets, so the early branches are long: 468 to
1,476 um of clock wire from a trunk net to a macro or its gate, and lane 1's
gate hangs on the root buffer's own net. Sign-off's slew, capacitance and
clock checks pass on them, but the extra load slows those trunk nets for
every sink below. The lead after routing can leave the window that the
clock tree stage held (lane 1 reads 1.816 ns on the final database), and
the clock report holds only its lower bound. A dedicated early trunk,
built with its own buffers at the macros, was not tried.

Checks seen to fail
-------------------

Both reports were run once on a damaged copy of the final database
(``tests/faults/sram_branch.tcl`` on a copy in ``build/fault_sram``), with
``word_q[0]`` of lane 0 clocked from its SRAM's early branch and mask SRAM
0 moved onto a leaf of the tree. Both exit 1::

  FAULT g_lane\[0\].u_lane.word_q\[0\]$_DFF_PP0_/CLK is clocked from the early branch clknet_2_0__f_clk of g_lane[0].u_lane.u_block_sram.u_macro
  FAULT u_mask_prop.g_sram\[0\].u_sram.u_macro/A_CLK leads its capture registers by -0.001 ns, under 1.10
  clock_report: FAIL, 7 fault(s)
  FAULT g_lane\[0\].u_lane.u_block_sram.u_macro: read setup slack -1.026456
  FAULT u_mask_prop.g_sram\[0\].u_sram.u_macro leads its capture registers by -0.001 ns, under 1.10
  sram_skew: FAIL, 3 fault(s)

These damaged runs are not among sign-off's fault entries, so no release
run repeats them.
