Power of release 1.0 by group, unit and register
================================================

Release 1.0 (commit 66072b7) draws 113.3 mW on the workload at the typical
corner. Release 1.1 must bring that under 85 mW with clock gates, so we
split the release figure by cell group, by unit and by register, and
measured in the RTL how often each register group actually changes. Two
runs gave the figures:

* The release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean
  clone of commit 66072b7, recorded in the run record "Release 1.0". Its power check
  reads 113.3 mW on the run ``test=workload``, mode ``func``, corner
  ``typ_1p20V_25C``, over the whole run (2,103.7 us, 252,456 clk cycles), with
  activity from a zero-delay simulation of the routed netlist.
  ``scripts/power_groups.py`` splits the check's per-instance table.
* Our own Verilator run of the same bench run on the RTL of that clone,
  with ``scripts/load_share.py``. It passes (BENCH PASS, 4.916 cycles a
  coefficient) and counts 252,456 clk cycles, exactly as sign-off does.
  The sign-off configuration sets no power window, so both runs cover the
  whole run.

The commands, with ``$RELEASE`` standing for that clone::

  python3 scripts/load_share.py --root $RELEASE --out $OUT/load_share --cpus 11-14
  python3 scripts/power_groups.py $RELEASE/build/signoff/full/power \
      --load-share $OUT/load_share/load_share.csv --out $OUT/power

The first took 28 s, of which about 20 s built the simulator, and the
second 6 s.

Groups and units
----------------

Sign-off's own split, which the script reproduces to the microwatt from
the register and clock lists that the check leaves in its power folder:

.. list-table::
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - Sequential (flops)
     - 64.301
     - 56.8%
   * - Clock network (tree buffers and the 4 clock gates)
     - 33.098
     - 29.2%
   * - Combinational
     - 5.905
     - 5.2%
   * - SRAM macros
     - 9.949
     - 8.8%
   * - Total
     - 113.253
     -

Units follow the first level of the instance name. The 75,719 cells
without one (synthesis and repair buffers, numbered cells) take their unit
from the cells on their nets, as in the unit picture. No cell was left
unassigned.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Sequential
     - Clock
     - Comb.
     - SRAM
     - Total mW
   * - Lane 0
     - 26,229
     - 17.071
     - 0.007
     - 1.915
     - 3.301
     - 22.295
   * - Lane 1
     - 26,455
     - 17.165
     - 0.007
     - 1.953
     - 3.372
     - 22.497
   * - Lane 2
     - 26,139
     - 16.972
     - 0.007
     - 1.950
     - 3.274
     - 22.203
   * - Mask propagator
     - 6,024
     - 5.400
     - 0
     - 0.007
     - 0.002
     - 5.409
   * - Scaler
     - 2,989
     - 2.557
     - 0.006
     - 0.061
     - 0
     - 2.624
   * - Output merger
     - 1,396
     - 1.571
     - 0
     - 0.016
     - 0
     - 1.587
   * - Register file, APB side (``u_regs``)
     - 370
     - 0.125
     - 0
     - 0
     - 0
     - 0.125
   * - Register file, core side (``u_core_regs``)
     - 301
     - 0.457
     - 0
     - 0.002
     - 0
     - 0.460
   * - Clock tree
     - 2,943
     - 0
     - 33.072
     - 0
     - 0
     - 33.072
   * - Spare cells
     - 3,444
     - 2.967
     - 0
     - 0
     - 0
     - 2.968
   * - Reset synchronizers, ports
     - 35
     - 0.014
     - 0
     - 0
     - 0
     - 0.014

The 165,252 fill cells draw nothing. Of the clock tree, the 2,451 leaf
buffers take 22.2 mW and the trunk 10.9 mW. The flops average 4.75 uW
each, and most of it is clock pin power. A summary bit of a lane, which
changes in fewer than 2% of cycles, still draws 5.1 uW, against 7.5 uW for
a bit of the MQ coder's interval register, which changes in 93%.

Note that the 594 spare flops cost 4.8 mW (2.97 mW in the flops and 1.83 mW
of leaf buffers, many of which drive spares alone). The respin rules keep
them on ungated leaves, so no gate can take this.

Load shares and what a gate would save
--------------------------------------

The release has four gates, one over each lane and one over the scaler.
On the workload their enables are high in 98.1%, 98.5%, 97.5% and 96.0% of
cycles, so they save almost nothing.

For every register group we estimate the saving of a gate of its own as::

  (flop power + leaf share) x (1 - load share / open share of the clock above)

The load share is the share of cycles in which any bit of the group changes
value. The leaf share gives each flop an equal part of the leaf buffer that
drives it, pro rata by sink count. The open share of the clock above is that
of the lane or scaler gate, or 1. This is an upper bound: a gate must open
whenever a bit is written, not only when it changes, and the flop's data
power is not all clock power. Nor does it count the gate (6.62 uW, the
mean of the release's four) or its enable logic. The netlist and the RTL
agree on every group's flops except ``state_q`` (9 against 16 bits) and
``u_summary.applied_sign`` (2 against 4), which synthesis trimmed.

The 15 groups with the largest estimate are all stripes of the lane
summaries (summary bits plus the stripe's own top and bottom rows):

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Load share
     - Lane gate open
     - Flop + leaf mW
     - Saving mW
   * - ``g_lane[1].u_lane.u_summary.stripe[1]``
     - 224
     - 1.45%
     - 98.51%
     - 1.374
     - 1.354
   * - ``g_lane[1].u_lane.u_summary.stripe[6]``
     - 224
     - 1.15%
     - 98.51%
     - 1.369
     - 1.353
   * - ``g_lane[0].u_lane.u_summary.stripe[5]``
     - 224
     - 1.41%
     - 98.11%
     - 1.359
     - 1.340
   * - ``g_lane[0].u_lane.u_summary.stripe[6]``
     - 224
     - 1.09%
     - 98.11%
     - 1.355
     - 1.339
   * - ``g_lane[1].u_lane.u_summary.stripe[5]``
     - 224
     - 1.42%
     - 98.51%
     - 1.358
     - 1.339
   * - ``g_lane[1].u_lane.u_summary.stripe[4]``
     - 224
     - 1.39%
     - 98.51%
     - 1.356
     - 1.338
   * - ``g_lane[1].u_lane.u_summary.stripe[3]``
     - 224
     - 1.81%
     - 98.51%
     - 1.354
     - 1.329
   * - ``g_lane[2].u_lane.u_summary.stripe[6]``
     - 224
     - 1.11%
     - 97.52%
     - 1.339
     - 1.324
   * - ``g_lane[1].u_lane.u_summary.stripe[2]``
     - 224
     - 1.85%
     - 98.51%
     - 1.347
     - 1.321
   * - ``g_lane[0].u_lane.u_summary.stripe[1]``
     - 224
     - 1.46%
     - 98.11%
     - 1.340
     - 1.320
   * - ``g_lane[0].u_lane.u_summary.stripe[4]``
     - 224
     - 1.60%
     - 98.11%
     - 1.334
     - 1.312
   * - ``g_lane[0].u_lane.u_summary.stripe[3]``
     - 224
     - 1.73%
     - 98.11%
     - 1.333
     - 1.310
   * - ``g_lane[2].u_lane.u_summary.stripe[1]``
     - 224
     - 1.51%
     - 97.52%
     - 1.330
     - 1.309
   * - ``g_lane[0].u_lane.u_summary.stripe[2]``
     - 224
     - 1.84%
     - 98.11%
     - 1.330
     - 1.306
   * - ``g_lane[2].u_lane.u_summary.stripe[5]``
     - 224
     - 1.48%
     - 97.52%
     - 1.324
     - 1.304

Summed over lanes and elements, from the same output:

.. list-table::
   :header-rows: 1

   * - Family
     - Groups
     - Flops
     - Load share
     - Saving mW
   * - Summary stripes (``u_summary.stripe[*]``)
     - 24
     - 4,992
     - 0.78 to 1.85%
     - 29.566
   * - Column queue entries (``queue[*]``)
     - 18
     - 756
     - 9.10 to 9.19%
     - 4.170
   * - Lane output FIFO entries (``u_output.entry[*]``)
     - 12
     - 492
     - 0 to 2.14%
     - 3.232
   * - Decision FIFO, four entries (``u_op_fifo.entry[*]``)
     - 12
     - 432
     - 11.64 to 12.19%
     - 2.318
   * - MQ context states (``u_mq.ctx_index``)
     - 3
     - 342
     - 8.79 to 9.26%
     - 1.816
   * - Scaler mask words (``u_scaler.mask_rows[*]``)
     - 8
     - 256
     - 0.06 to 0.07%
     - 1.483
   * - Lane load words (``ld_data_q``, ``mem_wdata``)
     - 6
     - 384
     - 1.35 to 1.37%
     - 2.442
   * - Mask line buffers, level 1 (``sum1``, ``row1``, ``above1``)
     - 3
     - 384
     - 0.03%
     - 2.718
   * - Mask line buffers, level 2 (``sum2``, ``row2``, ``above2``)
     - 3
     - 192
     - 0.01 to 0.02%
     - 1.344
   * - Mask line assembly bytes (``line_bits[*]``)
     - 15
     - 120
     - 0 to 0.01%
     - 0.837
   * - Merger head and tail words
     - 2
     - 246
     - 0 to 3.09%
     - 1.584
   * - Block descriptors of the SRAM halves (``half_desc[*]``)
     - 6
     - 138
     - 0.00%
     - 0.838
   * - Groups of fewer than 8 flops
     - 450
     - 952
     -
     - 5.126 (2.147 net of a gate each)
   * - Groups of 8 or more with a load share of 50% or more
     - 51
     - 693
     -
     - 1.484
   * - All other groups of 8 or more
     - 232
     - 11,293
     -
     - 67.350

Gates in the working tree
-------------------------

We also ran ``scripts/load_share.py`` unchanged on the working tree of
commit 5363878, whose lane, decision FIFO and output FIFO RTL was being
edited at the time. It built and passed the bench (4.916 cycles a
coefficient, as before) and found 70 instances of ``bpc_clock_gate``. The
estimate below applies each gate's measured open share, in place of the
load share, to the release power of the same flops:

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Flops
     - Open share
     - Release mW
     - Estimated saving mW
   * - Summary stripes
     - 24
     - 4,992
     - 6.15 to 7.88%
     - 29.990
     - 27.856
   * - Decision FIFO groups
     - 12
     - 432
     - 17.95 to 18.18%
     - 2.643
     - 2.156
   * - Column queue slots
     - 18
     - 756
     - 53.52 to 54.53%
     - 4.600
     - 2.070
   * - Output FIFO and header
     - 6
     - 615
     - 0.01 to 2.14%
     - 3.987
     - 3.918
   * - Descriptors
     - 3
     - 210
     - 0.01 to 0.02%
     - 1.253
     - 1.253
   * - Load words
     - 3
     - 411
     - 3.19 to 3.30%
     - 2.626
     - 2.539
   * - Total
     - 66
     -
     -
     - 45.099
     - 39.792

The lane and scaler gates of release 1.0 make up the other four.

What it says for the gating plan
--------------------------------

The plan is right to start with the summary stripes. They hold 4,992 of the
12,938 flops and 30.0 mW of flop and leaf power, and they change in 1 to 2%
of cycles. The per-stripe gates of the working tree open in 6 to 8% of
cycles, close to the plan's one cycle in eight, which keeps 27.9 of the
30 mW. The decision FIFO in groups of four entries is worth 2.2 mW, and its
gates open in 18% of cycles against a load share of 12%. The descriptors
(0.8 mW in the halves, plus ``code_desc`` at 0.4 mW, which the working
tree still clocks with the lane), the load words and the output FIFO
hardly ever load, so one gate each is enough. Their per-entry split buys
nothing because only entry 0 of the output FIFO ever changes on the
workload. The column queue slots are the weak point. Each entry changes in
9% of cycles, but its gate opens in 54%, so it keeps 2.1 of the 4.2 mW that
an enable following the write would keep. Two units have no gate of their
own yet: the mask propagator's line buffers (4.7 mW over the three levels,
plus 0.8 mW of line assembly at 8 flops a byte) and the scaler's mask words
(1.5 mW). Both load in well under 1% of cycles.

What stays ungated: the 450 groups under 8 flops, which add up to 5.1 mW
but only 2.1 mW after a 6.6 uW gate each, before any enable logic. The same
holds for the 51 groups that load in half the cycles or more (the MQ
interval and code registers, the fetch pipeline, ``word_q``), worth 1.5 mW
at most. The MQ context states (1.8 mW) load in 9% of cycles, but their
write enable comes from the decision's context, and the plan keeps that
logic off gate enables. With the working tree's gates the estimate comes to
about 73.5 mW, against the limit of 85 mW. That margin must pay for the
gates, their enable logic and the rebuilt clock tree.

Checks and what was not covered
-------------------------------

Both scripts stop with exit 1 rather than report a figure they cannot
find. We saw each fail once on bad input:

::

  $ load_share.py --root $RELEASE ... --group 'u_summary\.stripe\[8\]'
  load_share: no register group matches u_summary\.stripe\[8\]
  $ load_share.py --root $RELEASE ... --gate-module bpc_sync
  load_share: clock gate u_core_regs.u_cfg_req_sync has no one-bit enable, gated_clk
  $ power_groups.py <copy of the power folder without one flop's row> ...
  power_groups: .../clocks.log names 1 instances that instances.tsv lacks,
  such as g_lane[2].u_lane.u_summary.all_sig[7]$_DFFE_PP0P_

``power_groups.py`` also checks its total and group sums against the
report's figures. ``load_share.py`` requires BENCH PASS and a count from
every group and gate, and reads each gate's enable at the rising edge of
its domain. As a cross-check it counts the rising edges at ``gated_clk``,
and the two agree for all 4 release gates and all 70 working-tree gates.

Not covered: the estimates take the release's flop power and leaf buffers
as they are, while a gated design gets a new clock tree, so the trunk, the
gates' own nets and the leaf sharing will change. The load share is a lower
bound of a group's clock activity, so savings computed from it are upper
bounds. The working-tree figures come from RTL that was still being
edited, so they need repeating on the committed release 1.1 RTL and then
on its sign-off power report.
