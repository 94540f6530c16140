Compact derivative, first run
=============================

The runs that took ``mortirolo_bpc_compact`` from its first floorplan to a
routed base with no overflow, its early SRAM branches under their bound and
its spares within reach. Every run is ``make final
LEVEL=mortirolo_bpc_compact`` with ``CPUS=0-7 THREADS=8`` (the trials of
other settings used 7 threads on cores of their own, in copies of the
working tree), on the synthesis netlist of 80,042 cells. Figures at the
slow corner with OCV for setup and the fast corner for hold are the layout
stages' own (``build/compact/final/timing.txt``); the sign-off figures of
the kept base are in the run record "Release 1.3: compact derivative".

Floorplan
---------

The outline comes from the derivative's die-area limit (specification,
"Compact derivative"): 281 rows of 3.78 um, a die of 3,277.44 x 1,092.42 um
(3,580,345 um2, width over height 3.0002) and a core of 3,246.7 x
1,062.2 um. The floorplan script places the eight SRAMs by the same rules as
in release 1.2: lane SRAMs on the north edge with 223.0 and 223.5 um
channels, state SRAMs below them, mask SRAMs on the south edge, 10 um
keep-outs. Cells (1,407,820 um2 with scan) and macros (782,309 um2) give
63.5% at floorplan against 52% for ``mortirolo_bpc``. The 181 pins keep
their edges and order at the positions of ``flow/compact_pins.tcl``,
written once by ``scripts/compact_pins.py``.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mortirolo_bpc`` (release 1.2 build)
     - ``mortirolo_bpc_compact`` (kept run)
   * - free row area after keep-outs (um2)
     - 3,153,048
     - 2,408,709
   * - movable cells at global placement, padding included (um2)
     - 1,365,514 (43.3%)
     - 1,386,811 (57.6%)
   * - after timing-driven repair (cell area over free area, the placer's minimum feasible density)
     - 45.9%
     - 60.8%
   * - density target
     - 0.55
     - 0.64
   * - half-perimeter wire at global placement (um)
     - 4,084,892
     - 3,846,317
   * - global-route wire (um)
     - 6,718,292
     - 6,490,847

Placed timing at the slow corner with ideal clocks, by path class (``make
path-classes PATH_STAGE=place LEVEL=mortirolo_bpc_compact``)::

  stage place, mode func, slow corner: setup endpoints with slack below 0.0 ns, by class
  class                  ends  worst_ns     tns_ns  worst path
  lane SRAM read          192    -0.675   -128.564  g_lane[2].u_lane.u_block_sram.u_macro/A_DOUT[61] -> g_lane[2].u_lane.word_q[61]$_DFF_PP0_/D
  mask SRAM read           64    -0.638    -40.562  u_mask_prop.g_sram[1].u_sram.u_macro/A_DOUT[2] -> u_mask_prop.g_sram[1].capture_q[2]$_DFF_PP0_/D
  summary bits              1    -0.022     -0.022  g_lane[2].u_lane.fetch3_valid$_DFF_PP0_/Q -> g_lane[2].u_lane.u_summary.scan_none_sig[9]$_DFF_PP1_/D

The SRAM reads miss by the same amount as in release 1.2 (-0.674 and
-0.639 ns in the run record "First run at 150 MHz"): the clock tree stage
clocks those macros early. Every other class meets timing with ideal clocks
but one summary path at -0.022 ns, which the tree and repair close.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 10 10 26

   * - Run
     - Change
     - Overflow edges (first global route)
     - Setup (ns)
     - Hold (ns)
     - Result
   * - first (commit 8da0b13)
     - outline, pins, strap offset, density 0.64, early branches buffered
       on straight lines
     - 3
     - +0.188
     - +0.102
     - no DRC; the clock report failed: two branch nets crossed a state
       SRAM and were routed at 533 and 798 um; sign-off's electrical check
       read 348.6 fF on a mask SRAM capture register (limit 300)
   * - A
     - branches along the shortest path outside the keep-outs,
       ``sg13g2_buf_8``; capacitance margin 20% at route repair
     - 2
     - +0.251
     - +0.107
     - longest branch net 371.8 um, clock report passing; overflow on
       Metal2 between lanes 1 and 2 at (2066-2095, 482-490) um
   * - B
     - A with routability-driven global placement
     - 6
     - +0.273
     - +0.099
     - worse, the same spot and one more at lane 0; not kept
   * - C
     - A with one site of padding on every ``sg13g2_a22oi_1`` and
       ``sg13g2_a221oi_1``
     - 3
     - +0.281
     - +0.104
     - the spots moved to lane 0; not kept
   * - D (commit 44e6cd7)
     - A with ``sg13g2_buf_16`` branch buffers
     - 4
     - +0.317
     - +0.103
     - every lead in its bounds with 0.05 ns kept; longest branch net
       397.4 um; sign-off failed on 305.8 fF (same register class) and on
       the floorplan check's spare reach (70.5 um, limit 60)
   * - E
     - D with a density target of 0.62
     - not routed
     - 
     - 
     - the tree stage stopped: no trunk net gave lane 2's SRAM a lead of
       1.10 ns or more (best 1.093 ns behind five buffers)
   * - F
     - D with one site of padding each side on the 6,082 cells in the
       fan-in cones of the lanes' scan units, and capacitance repair in
       the routed ECO (10% margin)
     - 5
     - +0.285
     - +0.100
     - the scan units' spots were gone (tightest area 101% of what
       detailed routing can fill, from 113%); the 5 edges lay at mask
       SRAM 0's north-east corner and west of lane 0's block SRAM; spare
       reach 72.2 um
   * - G
     - F with the spare check's slack at 14 um
     - 0
     - +0.251
     - +0.093
     - 701 gap clusters of 2 or 3 cells, which lose the multiplexers and
       ``a21o`` cells that the respin takes; not kept
   * - H
     - F with spare sites moved inside their rows only
     - 1
     - +0.283
     - +0.088
     - spare reach 72.6 um: not the whole cause
   * - kept (commit 8a6ce34)
     - F with spare sites settled where their 48 um clusters stand
     - 0
     - +0.354
     - +0.098
     - no DRC, no antenna violation, clock report passing (longest branch
       net 357.3 um), floorplan check passing (spare reach 53.7 um)

Overflow: cause and decisions
-----------------------------

All overflow of runs A to H was one track over the global router's reduced
capacity (the reserve of 65% of Metal2, 50% of Metal3, 15% of Metal4 and
Metal5), on Metal2 and in one run on Metal4, and every edge still had free
tracks. Before the scan cones were padded (runs A and D, whose maps are
in ``doc/images``) it lay in two spots, west of lane 0's state SRAM around (300-340,
370-410) um and between lanes 1 and 2 around (2060-2100, 475-490) um, where
the congestion map (``make congestion-map``) shows 110 to 160 signal pins in
a 20 um bin against a mean of 53. The cells there are ``a22oi``, ``nor3``,
``nand2``, ``o21ai`` and ``a21oi``, and tracing their loads from the
database led to the lanes' scan units (``u_scan.left_work``,
``wait_valid``, ``wait_col``, ``stripe_in_flight``, ``pos`` and the lane's
``mem_addr``), fed by the summary's scan registers: the column search over
a stripe. This is the cause found in release 1.0 (run record "Global route
overflow at the lanes' scan logic"), where annealing in the route stage
was enough at 52%.

- Routability-driven placement (B) did not spread these spots, as in
  release 1.0.
- Padding by cell type (C) spread every multiplexer cell of the design and
  moved the spots rather than removing them.
- A lower density target (E) spread the lanes, and lane 2's SRAM gate then
  lay too far from any early trunk net for its lead. Not pursued.
- Padding the scan units' cones alone (F) removed those spots: the
  tightest area fell from 113% to 101%. It was kept.
- The edges that F left, at a mask SRAM corner and beside a lane SRAM,
  were gone in the kept run, whose spare clusters stand elsewhere. No
  change was made for them, so they may come back with another placement.

The Metal2 reserve stayed at 65% throughout: lowering it would hide the
overflow, not remove it.

Early branches
--------------

The first run put each branch's buffers on a straight line from the trunk
net to the SRAM gate. Two such lines crossed a state SRAM, the router took
the nets around the macro's blockage, and the clock report failed. The
clock tree stage now searches, on a 10 um grid, the shortest path from each
SRAM pin to each trunk net pin that keeps out of every macro keep-out, and
sets the buffers at equal steps along it. ``sg13g2_buf_16`` in place of
``sg13g2_buf_8`` saves about 0.03 ns a step at these loads; with it, run D
gave lane 2 a lead of 1.270 ns where run A gave 1.208 ns. The branches of
the kept run (``build/compact/final/early_branches.txt``)::

  early branches, bound 400.0 um
  sram                                       trunk_net                 stub_um buffers longest_um branch_nets_um
  g_lane[0].u_lane.u_block_sram.u_macro      clknet_3_0__f_clk            19.2       1      184.5 184.5 67.1
  g_lane[1].u_lane.u_block_sram.u_macro      clknet_0_clk                 10.8       4      340.7 338.4 333.3 340.7 264.1 69.5
  g_lane[2].u_lane.u_block_sram.u_macro      clknet_3_1__f_clk            16.4       1      245.2 245.2 97.1
  u_mask_prop.g_sram[0].u_sram.u_macro       clknet_3_0__f_clk            20.9       2      357.3 354.6 357.3
  u_mask_prop.g_sram[1].u_sram.u_macro       clknet_3_1__f_clk            27.6       2      257.2 257.2 234.9

and their leads at the clock tree stage (``build/compact/cts/sram_clocks.txt``)::

  sram_clock_pin                                 trunk_net                     dist_um  sram_ns captures capture_ns lead_ns buffers margin_ns
  g_lane\[0\].u_lane.u_block_sram.u_macro/A_CLK  clknet_3_0__f_clk               221.0    1.253       64      2.588   1.335       1      0.05
  g_lane\[1\].u_lane.u_block_sram.u_macro/A_CLK  clknet_0_clk                   1308.3    0.992       64      2.587   1.595       4      0.05
  g_lane\[2\].u_lane.u_block_sram.u_macro/A_CLK  clknet_3_1__f_clk               330.9    1.316       64      2.589   1.273       1      0.05
  u_mask_prop.g_sram\[0\].u_sram.u_macro/A_CLK   clknet_3_0__f_clk               709.5    1.298       32      2.655   1.357       2      0.05
  u_mask_prop.g_sram\[1\].u_sram.u_macro/A_CLK   clknet_3_1__f_clk               467.6    1.281       32      2.673   1.392       2      0.05

Spares
------

The floorplan check measures each cell's distance to the centre of the
nearest spare cluster. In run D a lattice point 15 um west of mask SRAM 1's
keep-out, and lattice points moved off that SRAM 46 um apart in one row,
put clusters of 47.5 um (six cells and the tie cell; the settings assumed
32 um) up to 12 um from their sites, and the gap check, which looks at the
sites, missed the hole they left above the SRAM (70.5 um). For the
derivative the spare stage now settles each site where its cluster will
stand, inside its row and clear of the clusters before it, and checks the
gaps from there (``spare_site_in_row``, cluster width 48 um): 509
clusters, 2,871 spare cells (3.11%), farthest cell 53.7 um.

Pictures
--------

- ``doc/images/compact_congestion_first.png``: placement density, pin
  density and overflowing edges of run A (2 edges between lanes 1 and 2).
- ``doc/images/compact_congestion.png``: the same for run D (4 edges, one
  west of lane 0's state SRAM and three between lanes 1 and 2).
- ``doc/images/compact_congestion_kept.png``: the same for the kept run
  (0 edges).
- ``doc/images/units_compact.png``: the kept run's layout by unit.

Not run
-------

Run E was not routed, so the effect of a lower density on overflow is not
known. No run changed the power grid: the Metal4 straps under the
TopMetal1 straps cost a gcell edge about 3 of its 17 vertical tracks where
they cross, and one of the overflowing edges of runs A and D lay on one.
