Lane regions at placement
=========================

In the release 1.0 layout the lanes do not stay under their own SRAMs.
Of lane 1's 3,585 registers, 2,269 lie east of its state SRAM and 1,817
east of its block SRAM, under lane 2's memories, and lane 2 wraps round
lane 1's state SRAM from the north (``lane_regions_base`` below). For
release 1.1 we tried holding each lane in its own column with placement
regions, and judged the result at placement by wire length, a clock proxy
and setup slack, against the same run without regions.

Both runs place the release 1.0 netlist, taken with its floorplan, power
grid and spares from a clean build of commit 66072b7. The release 1.1 RTL
adds clock gates inside the lanes but keeps their size and the floorplan,
so that netlist is representative for placement. Each run was pinned to
four cores with four threads (``make place CPUS=11-14 THREADS=4``).

Cause
-----

The columns are not equal. Lanes 0 and 2 each own an end gap of 308 um
beside their block SRAM, while lane 1's column holds no end gap and lies
above the mask propagator, the scaler and the port field. Each lane takes
about 0.39 mm2 of cells at global placement. If we leave the middle of
each channel free and stop the columns at the mask SRAMs, lanes 0 and 2
fill 45% of their columns and lane 1 fills 54%, which is right at the
placement density of 0.55. Without regions the placer evens this out by
pushing lane 1 east and lane 2 west round lane 1's state SRAM.

Method
------

``set lane_regions 1`` in the placement settings makes one region for
each lane before global placement. Its bounds are found from the placed
macros:

- x runs from the middle of the channel west of the lane's block SRAM to
  the middle of the channel east of it, less half of ``min_channel`` on
  each side (60 um stay free in each channel). Lanes 0 and 2 extend to the
  core edge.
- y runs from the block SRAM's halo down to the top of the mask SRAMs'
  halo, so the state SRAM lies inside.

The boxes are written to ``place/lane_regions.txt`` in every run, with or
without regions.

The placer honours OpenROAD's regions and groups (``dbRegion``,
``dbGroup``). However, it keeps every cell that is not in a group out of
every region, whatever the region type. With empty INCLUSIVE regions the
rest of the design was left 736,732 um2 of rows and stopped at 185%
utilization (GPL-0301). With only the named lane registers in SUGGESTED
regions, the other 676,359 um2 of cells had their density raised to 0.92.
Only the registers keep their RTL names (3,586 a lane), so the flat logic
joins a lane by the majority of its neighbours, wave by wave. Nets of more
than 32 pins do not count. The groups hold 23,305, 23,500 and 23,353
cells. The groups and regions are removed after global placement, so
repair buffers, the detailed placer and the clock tree are not held by
them.

The picture of each run by unit was drawn with ``scripts/unit_picture.py``
and looked at. The lane counts and flop spreads come from
``scripts/lane_placement.py``, which finds each cell's unit in the same
way as the picture does and counts the lane's cells that lie outside its
box.

Results
-------

``lane_regions_base`` is the flow without regions. It reproduces release
1.0's placement exactly (the same wire length and +0.992 ns).
``lane_regions_fenced`` is the flow with ``lane_regions 1``. The clock tree
rows come from the flow's clock tree stage (``make cts``) run on each
placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_regions_base
     - lane_regions_fenced
   * - Wire length (HPWL) at the end of global placement
     - 4,156,856 um
     - 5,750,398 um
   * - Wire length (HPWL) after detailed placement
     - 4,383,586 um
     - 5,874,107 um (+34%)
   * - Net length between units (cell centres, clock nets aside)
     - 801,580 um
     - 1,477,439 um
   * - Flop spanning tree, lanes 0, 1, 2
     - 44,300, 45,341, 44,185 um
     - 43,560, 43,081, 43,794 um
   * - Flop extent, lane 1
     - 1,943 x 896 um
     - 1,022 x 767 um
   * - Clock tree of ``clk``: wire, buffers
     - 314,918 um, 2,919
     - 318,453 um, 2,990
   * - Setup WNS, TNS (slow corner, placement parasitics)
     - +0.992 ns, 0
     - -0.740 ns, -1.963 ns
   * - Hold WNS (ideal clocks, not repaired yet)
     - -0.676 ns
     - -0.641 ns
   * - Final overflow of global placement
     - 0.099
     - 0.098
   * - Routing estimate of global placement, worst 1% of bins
     - 0.99 of capacity
     - 5.37 of capacity
   * - Buffers added by repair after global placement
     - 1,025
     - 3,115
   * - Largest move in legalization
     - 73.1 um
     - 191.5 um
   * - Legality (``check_placement``)
     - clean
     - clean
   * - Design area
     - 2,309,417 um2
     - 2,343,941 um2
   * - Lane cells outside their box, lanes 0, 1, 2
     - 3,555, 14,809, 8,134
     - 665, 1,255, 1,280

The regions held every group member. No cell of a group lay outside its
region after global placement::

  lane regions: lane_0, 0 cells outside after global placement
  lane regions: lane_1, 0 cells outside after global placement
  lane regions: lane_2, 0 cells outside after global placement

The lane cells still outside their boxes in ``lane_regions_fenced`` are
buffers from the placer's timing repair, which join no group. These
buffers are kept out of the lane regions and end up in the free corners.
The units that serve all lanes suffer most. The scaler is split between
the south band and the corner east of mask SRAM 1, the merger lines both
channel strips, and the register file moves to the south-west corner. The
worst path runs from the scaler's load valid for lane 2, placed in the
channel strip between lanes 0 and 1, through seven buffers (five of them in
the north-east corner beside lane 2's block SRAM), and back to lane 2's
load register at its west edge::

  u_scaler.ld_valid[2]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)   0.672   0.672 v
  rebuffer4786/Y (sg13g2_inv_2)                          1.011   1.683 ^
  ...
  rebuffer15104/X (sg13g2_buf_1)                         0.547   6.469 v
  _083458_/Y (sg13g2_a22oi_1)                            1.556   8.025 ^
  g_lane[2].u_lane.ld_data_q[1]$_DFFE_PP0P_/D                    8.399
  slack (VIOLATED)                                              -0.740

After the clock tree stage, with setup repair, the fenced run reaches
+0.871 ns against +0.990 ns for the base run.

As a second try, the regions were used only as a guide. A wire length
pass with the regions and without timing repair was followed by removing
them and running the flow's timing-driven placement incrementally from
those places. That run (``lane_regions_guide``) was made from a copy of
``flow/place.tcl`` with those two commands, and this copy is not kept. It
reached 4,652,540 um after detailed placement (+6%), a WNS of +0.280 ns
and an overflow of 0.099. Its flop spanning trees were 44,682, 44,961 and
44,068 um, and it left 2,115, 5,108 and 2,044 lane cells outside their
boxes.

Decision
--------

Lane regions are not kept, and ``lane_regions`` stays at 0. In the fenced
run the flop trees are 1 to 5% shorter, but the clock tree that the flow
builds is 1% longer. Total wire length is 34% longer and setup slack falls
by 1.7 ns, which is beyond the spread of about 1 ns that one netlist shows
between placements (``placement_spread.rst``). The guide also loses wire
length and slack and gains nothing on the clock. The floorplan is at the
root of the spread: lane 1's column cannot hold lane 1 and leave room for
the shared units at this density. Any fix lies in the floorplan, which
release 1.1 keeps as it is.

Not checked
-----------

Only one draw of each placement was run, and no other region shapes were
tried. A lane 1 region that stops higher, to give the shared units the
middle, would need more than the 0.55 density. Global routing, power on
the workload and timing after routing were not run for either placement.
The release 1.1 netlist, with its stripe clock gates, was not placed with
regions.
