Mortirolo-BPC integration notes
===============================

Mortirolo-BPC is a hard block with one instance in the compressor. It sits
between the wavelet (DWT) engine to its south and the packetizer to its
north, and the APB bus, clocks, resets and test ports come in from the
west. Two revisions are delivered: the base, which ships to the first
flight lot, and the metal-only respin, which ships to the later lots. Both
have the same outline, pins, abstract and constraints, so the chip's
floorplan and timing set-up serve both. Release 1.3 adds a derivative in a
smaller outline, described in its own section at the end. Everything
before that section is about ``mortirolo_bpc``.

Release 1.2 is the 150 MHz speed grade of the same design. The function,
the registers, the outline, the macro positions, the pins and the
respin's changes are those of release 1.1, so the chip keeps its floorplan
and changes only its clock and its port budgets, which keep their share
of the shorter period. The abstract equals release 1.1's but for its
antenna data.

Release 1.5 repairs the register crossing under a core reset alone (the
interface's section Resets) and lays every level out again from synthesis
with the settings of release 1.4.1. The outline, pins, macro positions,
grid, constraints and port budgets are unchanged, and each outline's
abstract equals release 1.4.1's but for the pins' antenna data
(``scripts/lef_compare.py``, run record "Release 1.5: core reset repair").
Placement, clock tree, routing, chain order and parasitics are new, so a
chip must read the release 1.5 views.

The figures below come from the release run of release 1.5 (commit
6af2a59), ``make -j2 signoff SIGNOFF_FLAGS=--release`` on a clean clone.
It rebuilt every level from synthesis to GDS, signed each off, ran the
project's own checks and built the hand-off (run record "Release 1.5:
core reset repair"). The flight part's final DEF has a checksum that
begins ``586d0172``, and the hand-off's manifest names commit 6af2a59 with
a clean tree. Figures of earlier releases come from their release runs
and are given for comparison only. The SRAM clock lead of the section
Clocks was measured in release 1.2 and not again.

Hand-off views
--------------

``make handoff`` builds ``build/handoff/`` from a clean checkout, with one
folder for each revision. It fails, and writes no manifest, when a proof
of the respin did not end with exit 0 of the equivalence checker, when the
patched base netlist differs from the patched RTL, or when the XOR of the
base layers is not empty. ``MANIFEST.txt`` gives the SHA-256 of every file,
the commit that the hand-off was built from and whether the tree was
clean. Paths in the table are relative to ``build/handoff``, and the
first nine rows stand for a file in both ``base/`` and ``respin/``. For the
flight part ``make handoff`` also lays ``build/handoff_respin2/``, the
second respin's folder of the same shape (``respin2/``, the proofs of all
three changes and its XOR), with a manifest of its own (section Lane
isolation (second respin)).

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Contents
   * - ``mortirolo_bpc.gds``
     - layout with the kit's cell and SRAM layouts merged in
   * - ``mortirolo_bpc.lef``
     - abstract: outline, pins, and obstructions on Metal1 to TopMetal1
   * - ``mortirolo_bpc.{slow,typ,fast}.lib``
     - timing models, each written in a session of its own (slow
       1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C)
   * - ``mortirolo_bpc.v``
     - netlist, without filler cells
   * - ``mortirolo_bpc.spef``
     - nominal parasitics (see below for the corners)
   * - ``mortirolo_bpc.{func,scan_shift,scan_capture}.sdc``
     - constraints of each mode, written out by the timer so that they
       need no other file
   * - ``scan_chains.txt``
     - order of every scan chain (chain, clock, position, instance)
   * - ``clock_latency.txt``
     - clock latency at the port registers at each corner
   * - ``base/pins.rst``
     - every signal pin with its edge, layer and position
   * - ``respin/lef_compare.txt``
     - the respin's abstract compared with the base's
   * - ``proofs/vcausal``, ``proofs/underrun``, ``proofs/both``
     - each change of the respin alone on the base, and both together:
       the equivalence checker's report against the patched RTL, the
       netlist patch check with its list of cells, the spares used, the
       XOR, and the patch and change files
   * - ``xor.txt``
     - XOR of the respin's GDS against the base's on the 11 layers below
       Metal1

The timing models were written from the constraints without their
``set_driving_cell`` lines, so the chip's own drivers apply. The parasitics
are the kit's nominal extraction. The slow and fast models, and sign-off,
scale its capacitance by 1.12 and 0.88, and a chip-level timing run should
do the same (``*C_UNIT``).

The respin's abstract is equal to the base's, line for line, and so are its
three mode constraints. Its netlist, parasitics, timing models and chain
order differ.

Against release 1.4.1, the abstract of release 1.5 has the same outline,
pins, shapes and obstructions, and only the antenna data of pins differs
(``scripts/lef_compare.py`` reports LEF EQUAL BUT FOR ANTENNA DATA on both
outlines). A chip-level antenna check must read the release 1.5 abstract.
Against release 1.1, the abstract of release 1.2 had the same outline, the
same 181 signal pins and 2 supply pins with the same shapes, layers and
positions, and the same obstructions. Only the antenna data of pins
differs, because the block was routed again (``scripts/lef_compare.py`` on
the two final abstracts reports LEF EQUAL BUT FOR ANTENNA DATA). No macro
moved. Release 1.1's abstract compared the same way with release 1.0's.

Rebuilding the hand-off
~~~~~~~~~~~~~~~~~~~~~~~

``make -j2 signoff SIGNOFF_FLAGS=--release`` rebuilds all five levels from
a clean checkout, signs each off and lays the three hand-off folders. It
needs the machine to itself, 15 cores and about 30 GB of memory: in the
release run of release 1.5 a whole sign-off run held up to 28.9 GB (the
second respin's), a layout stage up to 3.2 GB and the machine 29.9 GB of
its 48 GB, and all five levels took 172 minutes (run record "Release 1.5:
core reset repair"). The two outlines build side by
side, and every whole sign-off run waits for the one sign-off slot
(``flock`` on ``build/.signoff_slot``) and uses 12 cores (``SIGNOFF_JOBS``),
so the five runs follow each other while the other outline's layout stages
and own checks go on beside the run that holds the slot. The layout stages
are pinned to 8 threads (4 for the respins), so the databases repeat
exactly whatever cores they run on. A run of the same build beside the
release run, such as the kit's extra DRC rules, is not part of this plan:
in release 1.4 one beside two sign-off runs filled the memory and the
kernel killed a sign-off run.

Outline and pins
----------------

The outline is 3,617.28 x 1,205.82 um (4.36 mm2), frozen with the RTL. The
placement rows and the grid stay about 15 um inside it. The block has 181
signal pins and its two supply pins. Every signal pin is a 0.20 x 0.72 um
shape on the outline, on Metal3 on the west edge and on Metal2 on the north
and south edges. Positions are measured from the block's lower left corner,
along y on the west edge and along x on the others. The table was generated
from the abstract by ``scripts/pin_table.py``, and ``base/pins.rst`` (the
same script with ``--each``) lists every pin. Release 1.1 places every
pin from a table taken from the release 1.0 floorplan
(``flow/frozen_pins.tcl``), and both releases give the same table and the
same ``pins.rst``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Direction
     - Layer
     - Centres along the edge (um)
   * - west
     - ``scan_in[7:0]``
     - input
     - Metal3
     - 2.10 to 7.98
   * - west
     - ``apb_pwdata[31:22,9:6]``
     - input
     - Metal3
     - 8.82 to 19.74
   * - west
     - ``apb_prdata[31:0]``
     - output
     - Metal3
     - 327.18 to 408.66
   * - west
     - ``clk``
     - input
     - Metal3
     - 345.66
   * - west
     - ``apb_pslverr``
     - output
     - Metal3
     - 381.78
   * - west
     - ``pclk``
     - input
     - Metal3
     - 382.62
   * - west
     - ``apb_paddr[11:2]``
     - input
     - Metal3
     - 384.30 to 394.38
   * - west
     - ``apb_pready``
     - output
     - Metal3
     - 391.02
   * - west
     - ``apb_penable``
     - input
     - Metal3
     - 393.54
   * - west
     - ``apb_psel``
     - input
     - Metal3
     - 395.22
   * - west
     - ``apb_pwrite``
     - input
     - Metal3
     - 396.06
   * - west
     - ``apb_pwdata[5:0]``
     - input
     - Metal3
     - 402.78 to 407.82
   * - west
     - ``presetn``
     - input
     - Metal3
     - 423.78
   * - west
     - ``scan_out[7:0]``
     - output
     - Metal3
     - 508.62 to 532.98
   * - west
     - ``scan_en``
     - input
     - Metal3
     - 517.86
   * - west
     - ``test_mode``
     - input
     - Metal3
     - 527.94
   * - west
     - ``rst_n``
     - input
     - Metal3
     - 590.10
   * - west
     - ``apb_pwdata[21:10]``
     - input
     - Metal3
     - 1,192.38 to 1,201.62
   * - west
     - ``apb_paddr[1:0]``
     - input
     - Metal3
     - 1,202.46 to 1,203.30
   * - south
     - ``mask_last``
     - input
     - Metal2
     - 1,257.12
   * - south
     - ``mask_valid``
     - input
     - Metal2
     - 1,265.76
   * - south
     - ``mask_ready``
     - output
     - Metal2
     - 1,267.68
   * - south
     - ``mask_data[7:0]``
     - input
     - Metal2
     - 1,273.44 to 1,281.12
   * - south
     - ``coef_valid``
     - input
     - Metal2
     - 1,441.44
   * - south
     - ``coef_ready``
     - output
     - Metal2
     - 1,476.00
   * - south
     - ``coef_data[15:0]``
     - input
     - Metal2
     - 1,489.44 to 1,578.72
   * - south
     - ``coef_block[4:0]``
     - input
     - Metal2
     - 1,537.44 to 1,580.64
   * - south
     - ``coef_last``
     - input
     - Metal2
     - 1,571.04
   * - north
     - ``cs_data[31:0]``
     - output
     - Metal2
     - 1,287.84 to 1,382.88
   * - north
     - ``cs_valid``
     - output
     - Metal2
     - 1,304.16
   * - north
     - ``cs_ready``
     - input
     - Metal2
     - 1,305.12
   * - north
     - ``cs_last``
     - output
     - Metal2
     - 1,308.96
   * - north
     - ``cs_block[5:0]``
     - output
     - Metal2
     - 1,325.28 to 1,383.84
   * - north
     - ``cs_kind[1:0]``
     - output
     - Metal2
     - 1,329.12 to 1,344.48

The unread inputs ``apb_paddr[1:0]`` and ``apb_pwdata[31:6]`` are placed at
the two ends of the west edge. They must still be driven.

Layers and keep-outs
--------------------

The block uses Metal1 to Metal5 for signals. Its grid uses Metal1 rails,
Metal4 straps 2.2 um wide under each TopMetal1 strap, Metal5 and
TopMetal1. The Metal4 straps lie outside the layers that the plan gives
the grid, and the specification (section Power grid) gives their reason
and the tracks that they take. The abstract blocks Metal1 to TopMetal1 over the whole outline,
so the chip must not route on those layers over the block. TopMetal2 is the
chip's: the block has no shape on TopMetal2 or TopVia2, and the chip may
route and place its own straps on TopMetal2 anywhere over the block.

Power feed
----------

The block's supply pins are its TopMetal1 straps, 5 um wide and running
from y = 14.90 to 1,190.92 um. There are 47 ``VDD`` straps, centred at
x = 72.06 um and every 75.6 um after it up to 3,549.66 um, and 48 ``VSS``
straps, at x = 34.26 um and every 75.6 um up to 3,587.46 um.

The chip feeds them from its TopMetal2 grid through TopVia2. The IR-drop
figure assumes horizontal chip straps of both nets in six rows 200 um
apart, at y = 114.90, 314.90, 514.90, 714.90, 914.90 and 1,114.90 um, each
dropping vias onto every block strap of its net that it crosses. The
analysis took those crossings as ideal sources, 282 for ``VDD`` and 288 for
``VSS``, one on every block strap in every row (``[power]`` in
``signoff/mortirolo_bpc.power.toml``, written by ``scripts/feed_points.py``).

The release 1.5 run measured a static drop of 1.04 mV on ``VDD`` (0.087%,
at a cell of lane 1 at (2,068.7, 465.3) um) and 0.99 mV on ``VSS``
(0.082%, at a cell of lane 0 at (513.9, 597.6) um) at 1.2 V with these
sources, at 150 MHz. Release 1.2 had 1.18 mV and 1.05 mV on its own
layout, release 1.1 0.65 mV and 0.87 mV at 120 MHz, and release 1.0
1.00 mV and 1.14 mV (release runs of commits a59a1b3, d4bbcd1 and
66072b7). The drops of the
block and of the chip add up, so the 3% per rail (36 mV) is split between
them, as in the specification (section Power grid). The block keeps 0.25%
(3 mV) from the feed points to any cell, and the chip 2.75% (33 mV) from
its pads to the feed points. A chip grid with a coarser pitch or other
rows moves the feed points, and the block's drop must then be computed
again with the real ones.

Power
-----

The block draws 75.1 mW on the testbench's workload at the typical corner
(1.20 V, 25 C) with ``clk`` at 150 MHz, and the respin 75.1 mW. The figure
comes from sign-off's power check in the release 1.5 run, with the
activity of a zero-delay simulation of the routed netlist over the whole
workload run (1,684 us at 6.667 ns). The specification's limit is 85 mW at
the signed-off period.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0, 120 MHz (mW)
     - Release 1.1, 120 MHz (mW)
     - Release 1.2, 150 MHz (mW)
     - Release 1.5, 150 MHz (mW)
   * - flops
     - 64.30
     - 26.61
     - 33.11
     - 33.17
   * - clock network (tree buffers and clock gates)
     - 33.10
     - 18.64
     - 22.32
     - 22.76
   * - combinational logic
     - 5.91
     - 5.21
     - 6.70
     - 6.72
   * - SRAMs
     - 9.95
     - 9.95
     - 12.42
     - 12.43
   * - total
     - 113.25
     - 60.42
     - 74.55
     - 75.07

The release 1.0, 1.1 and 1.2 columns are from their release runs (commits
66072b7, d4bbcd1 and a59a1b3). The new layout of release 1.5 costs 0.5 mW,
most of it in the clock network. The workload takes 126.4 uJ in release
1.5, 125.5 uJ in release 1.2 and
127.1 uJ in release 1.1 (60.42 mW over 252,456 cycles of 8.333 ns), so the
power rises with the clock and the energy a cycle stays within 1.3%.

Clocks
------

``clk`` is the core clock at 150 MHz (6.667 ns) and ``pclk`` the APB
clock at 40 MHz. They are asynchronous and need no phase relation. Neither
is divided or generated inside the block, and the crossings between them
are inside it. Each has its own buffered tree inside the block, and the
chip sees only the clock pin. The ``clk`` tree passes through 109 clock
gates (``sg13g2_slgcp_1``): one over the scaler and each lane, one in front
of each lane's block SRAM, and 102 over register banks. The tree is
balanced through the gates, but the five single-port SRAMs are clocked
about 1.2 to 1.8 ns ahead of the registers that capture their reads, from
the upper part of the tree, because their read takes up to 6.73 ns at the
slow corner. This skew is inside the block, and the chip sees only the
port registers' latency below. ``pclk`` has no gate.

For clock balancing, the table gives the latency from the clock pin to the
port registers, the registers that an interface input reaches or that
drive an interface output (150 on ``clk``, 51 on ``pclk``). Each latency is
the mean of the early and late arrival, with the ``sg13g2_buf_4`` driver of
the constraints on the clock pin. ``scripts/clock_latency.tcl`` measured it
in the hand-off of the release 1.5 run, one corner a session, with the
parasitics of the hand-off views (``base/clock_latency.txt``). The last two
columns are from sign-off in the same run: its mean arrival over all
registers and the largest distance of a port register from that mean.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` port registers, min / mean / max (ns)
     - ``pclk`` port registers, min / mean / max (ns)
     - Sign-off mean arrival, ``clk`` / ``pclk`` (ns)
     - Sign-off port skew, ``clk`` / ``pclk`` (ps)
   * - slow
     - 2.275 / 2.376 / 2.400
     - 0.566 / 0.571 / 0.578
     - 2.436 / 0.589
     - 62 / 11
   * - typical
     - 1.417 / 1.493 / 1.518
     - 0.353 / 0.357 / 0.360
     - 1.570 / 0.379
     - 40 / 7
   * - fast
     - 0.930 / 0.984 / 1.005
     - 0.231 / 0.232 / 0.234
     - 1.063 / 0.257
     - 37 / 5

The ``clk`` port registers are 0.06 ns earlier and the ``pclk`` port
registers 0.055 ns later than in release 1.2 (2.435 and 0.516 ns mean at
the slow corner), because release 1.5 built both trees again. The chip
must balance its neighbours' clocks to the new figures.

Sign-off extracts the wires again with its own rules. Its mean ``clk``
arrival over all registers is 76 to 92 ps later than the same mean on the
views' parasitics (2.360, 1.480 and 0.971 ns), and its ``pclk`` arrival 17
to 24 ps later. The chip should balance to the views that it reads and keep
that difference as margin. The timing models also carry the latency as a
function of the clock pin's slew (``min_clock_tree_path`` and
``max_clock_tree_path``). The respin's clock tree is the base's, and its
port register latencies are within 1 ps of these (the new ``pclk`` flop of
change 2 makes 52 ``pclk`` port registers).

Port budgets
------------

Every outside delay is the time that the neighbour takes on its own side of
the pin. It is measured from the clock edge as it arrives at the block's
port registers (the constraints name the register nearest the mean
arrival as the reference pin), so the neighbour's clock must be balanced to
the latency above. The minimum of 0 means that the neighbour's output may
change at that edge and no earlier.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max (ns)
     - Output delay, max (ns)
   * - ``coef_*``, ``mask_*``
     - ``clk``
     - 2.64
     - 2.64
   * - ``cs_*``
     - ``clk``
     - 3.0
     - 3.0
   * - ``apb_*``
     - ``pclk``
     - 12.0
     - 12.0
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 2.667
     - 2.667
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 10.0
     - 10.0
   * - ``scan_en``, ``test_mode``
     - ``clk`` and ``pclk``
     - 2.667 and 10.0
     -

The budgets assume that every input, the clock pins included, is driven by
an ``sg13g2_buf_4`` and that every output drives at most 10 fF. The
DWT engine and the packetizer run on the same 150 MHz clock, so their
ports keep the share of the period that they had at 120 MHz (3.3 and
3.75 ns of 8.333 ns). Every 150 MHz budget is at most its 120 MHz one, so
the block also meets the 120 MHz grade. ``rst_n`` and ``presetn`` are
asynchronous. They need only reach their synchronizers within 6.667 ns,
and have no hold requirement. In both scan modes every
port is timed at 40% of the 40 ns tester period (16 ns) on the clock of the
logic behind it.

Sign-off in the release 1.5 run found these worst slacks over all paths,
the port paths included, at 6.667 ns:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Respin
   * - setup, functional mode, slow corner
     - +0.259 ns
     - +0.256 ns
   * - hold, functional mode, fast corner
     - +0.090 ns
     - +0.090 ns
   * - hold, scan modes, fast corner
     - +0.086 ns
     - +0.086 ns
   * - setup, both scan modes, slow corner
     - +5.119 ns
     - +3.967 ns

Every output comes from a register through a port buffer, and ``cs_ready``
is registered at the north pins.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side. Each is active
low, may be asserted asynchronously and is released through a synchronizer
inside the block. Either may be used alone.

- After ``rst_n`` alone, the core drops every ready and ``cs_valid``,
  loses every block in flight and the tile sequence bit, and on release
  takes no beat until the APB side has sent the configuration again. That
  configuration carries every write that completed before the release, so
  software may write the registers while the core is held in reset. The
  register values are kept. The DWT engine must restart at a tile
  boundary, and the packetizer must drop the blocks of every tile that
  had not completed.
- After ``presetn`` alone, the registers return to their reset values, so
  ``ENABLE`` is 0 in the core once the values have crossed. Blocks already
  taken finish. Software must write the configuration and set ``ENABLE``
  again before new traffic is accepted.

Scan and test
-------------

The block has full scan in 8 chains, stitched by location, one clock domain
a chain. ``scan_in[n]`` feeds chain ``n`` and ``scan_out[n]`` ends it.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops, base
     - Flops, respin
   * - 0, 3
     - ``clk``
     - 1,839 each
     - 1,839 each
   * - 1
     - ``clk``
     - 1,838
     - 1,840
   * - 2, 4, 5, 6
     - ``clk``
     - 1,838 each
     - 1,838 each
   * - 7
     - ``pclk``
     - 74
     - 75

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - functional
     - 0
     - 0
     - ``clk`` 6.667 ns, ``pclk`` 25 ns
   * - scan shift
     - 1
     - 1
     - both 40 ns
   * - scan capture
     - 1
     - 0 for capture, 1 for the first shift
     - both 40 ns

In scan capture the tester pulses ``clk`` and ``pclk`` in separate capture
cycles, never together, because hold between the two domains is not timed
in that mode.

``test_mode`` opens the four unit clock gates (the scaler and the lanes)
and the three lane SRAM gates, and connects ``rst_n`` and ``presetn`` straight to the flops, bypassing
their synchronizers, so the tester must hold both resets high during shift
and capture unless it means to reset. ``scan_en`` selects the scan data of
every scan flop through its own buffer tree, and it is also the test enable
of the 102 bank gates. Those gates are open in shift and follow their
functional enables in capture, so a capture cycle also tests the enable
logic. Both pins must be held at 0 in functional use.

Every chain of the base was shifted through in a gate-level simulation of
the final netlist (``make scan-shift``, log in ``build/final/scan_shift``),
and every chain of the respin in its new order (``make respin-scan-shift``),
with no error, in the release run of release 1.5. The respin's three new
flops join chains of their own clock (two in chain 1, one in chain 7), so
the tester must use the chain order that matches the part. Both orders are
in the hand-off. Both outlines have the chain lengths of the table. The
layout of release 1.5 placed every cell anew, so chain lengths and order
differ from earlier releases, and their test programs do not apply.

What the chip must add
----------------------

- Density fill. The rows contain filler cells (``sg13g2_fill_1`` to
  ``sg13g2_fill_8``, no decap cells), but the GDS has no fill shapes on
  any layer, and sign-off did not check density. The chip must fill Activ,
  GatPoly and every metal over the block, on the merged layout so that the
  fill keeps its spacing to the block's shapes, and check density there.
  For the respin lots, the fill below Metal1 must be the base's, unchanged,
  or the respin is no longer metal-only. Metal fill is redone on the
  respin's layout.
- The TopMetal2 straps and TopVia2 arrays of the power feed above.
- Drivers for every input, unread ones included, and the clock trees of
  the neighbours balanced to the latency above.

Wavelet source
--------------

The ROI mask of a coefficient depends on one more pixel line than the
coefficient. A level-1 high-pass row ``n`` needs mask line ``2n + 3``,
while the wavelet needs only line ``2n + 2`` to compute it. The block
admits a block of coefficients only once its mask lines have arrived.

The DWT engine must therefore keep the mask at least one line ahead of the
coefficients that it offers. It must never hold back the mask of line
``L + 1`` until coefficients computed from lines up to ``L`` are accepted.
For example, the upper LH1 and HH1 blocks need mask lines 0 to 65, so the
engine must accept pixel line 65 and pass its mask on even while those
blocks are stalled at ``coef_ready``. The simplest way to keep the rule is
to send the mask independently of the coefficients. ``mask_ready`` depends
only on the block's room for masks (two tiles), never on the coefficient
port. The lines that each block needs are tabled in the interface document
(section Mask stream).

Packetizer
----------

The packetizer receives, for each code-block, a header, the code words and
the pass lengths, tagged in ``cs_block`` with the block index and the tile
sequence bit. Words of different blocks interleave, and at most two tiles
are in flight, so the tile bit always names one tile.

- The pass lengths are cumulative. For every non-final pass the block
  reports ``T_p``, which can be larger than the block's final length ``L``.
  The truncation length of pass ``p`` is ``min(T_p, L)``, and the
  packetizer must use that value, never ``T_p`` alone.
- Each block is one code-word segment with the standard flush at its end,
  so no pass is terminated on its own.
- The header reports the shift ``s`` and the style used for the block. Both
  are the same for all 19 blocks of a tile, so they can be signalled once
  per tile-component.
- Style bits 1 (context reset) and 5 (segmentation symbols) take effect and
  are signalled as the header reports them. In the base, bits 0, 2, 3 and 4
  are stored and reported but have no effect on the coding, so the
  packetizer must signal them as clear, whatever software wrote.
- The zero-plane field counts down from plane 28. The packetizer converts
  it to the number of zero bit-planes for the subband's own magnitude bit
  count. A block with no passes sends only its header, with zero planes 29
  and no passes, and is signalled as not included.

Respin programming notes
------------------------

The respin changes two things that software and the packetizer can see.
Everything else at the ports and registers is as in the base.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Field
     - Base
     - Respin
   * - ``CB_STYLE`` (0x008) bit 3, vertically causal context
     - stored and reported, no effect on coding
     - takes effect from the next tile: for the bottom row of every stripe,
       each lane treats the stripe below as insignificant, in every
       context and in the run-length test
   * - ``STATUS`` (0x00C) bit 3, shift underrun
     - reads 0, writes ignored
     - sticky, set when a block is dispatched whose background holds a
       nonzero magnitude of at least 2^s, cleared by writing 1, read
       through the snapshot like bits 2:0

With the respin, the packetizer must signal style bit 3 as the header
reports it (bits 0, 2 and 4 stay clear). No register tells the two
revisions apart, so software has to know which lot it runs on. A tile
coded with ``s`` = 0 and any nonzero background coefficient sets
``STATUS`` bit 3 in the respin and never in the base, which a test program
can use to check the part.

Lane isolation (second respin)
------------------------------

Later flight lots get a second metal-only respin of the flight part,
``mortirolo_bpc_respin2``. It keeps both changes of the first respin and
adds ``CTRL.LANE_OFF`` (bits 2:1), which keeps new blocks away from one
lane, for a part whose lane SRAM or state SRAM has failed in orbit. Its
outline, pins and constraints are those of the base, so the chip swaps its
abstract, netlist and GDS without a change to its floorplan or timing
set-up.

To take a lane out, software writes ``CTRL`` with ``ENABLE`` kept as it is
and ``LANE_OFF`` set to the lane number plus one (1 for lane 0, 2 for lane
1, 3 for lane 2). Writing 0 returns every lane to service. The field can
be changed at any time, in mid-tile too. Blocks already in the lane are
finished and sent as usual, and every block's words are those of a part
with all lanes in service, so the packetizer needs no change. Only the
order of words between blocks may differ, which it already allows.

While a lane is out, two lanes do the work of three, so the source must
lower its coefficient rate by a factor of 1.5. On the workload's three
tiles streamed whole, three lanes took 5.123 cycles a coefficient and two
lanes 7.670 (1.497 times as long), and at most 7.5 a coefficient holds for
a part at the 5-cycle limit at 14 MQ decisions a coefficient. The figure
scales with the decisions per coefficient of the data. One tile alone can
take up to 1.58 times its three-lane time, because the lanes' work spills
over tile boundaries, so a source should pace by the stream, not by the
tile. A source that keeps the three-lane rate is held by ``coef_ready``,
so nothing is lost, but the tiles then take longer.

A core reset alone keeps the lane out, because the register file sends
its configuration again before the core takes a beat. An APB reset alone
returns every lane to service. Software that resets the APB side must
therefore write ``LANE_OFF`` again.

Scan. The change adds four ``pclk`` flops to chain 7 (79 flops in all)
and three ``clk`` flops, two to chain 2 and one to chain 3 (1,840 flops
each), in the order that the hand-off's ``scan_chains.txt`` gives. Chain 1
keeps the two flops of the first respin (1,840).


Compact derivative
------------------

``mortirolo_bpc_compact`` is the same design in a smaller outline, for a
chip with less room: the same RTL, registers, function, clocks, port
budgets and respin changes, with its own metal-only respin
(``mortirolo_bpc_compact_respin``). Its outline is 3,277.44 x 1,092.42 um
(3.58 mm2, against 4.36 mm2). It is a separate abstract. The pins stand
on the same edges, on the same layers and in the same order along each
edge as those of ``mortirolo_bpc``, but at new positions, and the
obstructions cover the new outline. A chip must therefore
place the derivative anew. It cannot take the place of ``mortirolo_bpc``
in an existing floorplan.

.. figure:: images/units_compact.png
   :width: 100%

   The derivative's final database by unit, drawn by ``make
   LEVEL=mortirolo_bpc_compact unit-picture`` (``scripts/unit_picture.py``)
   from the final DEF of release 1.5 (sha256 begins 3bdd43e2).
   The pins keep their edges and their order along each edge, and the
   macros follow the same placement rules in the smaller core.

Its hand-off is built the same way with ``make
LEVEL=mortirolo_bpc_compact handoff``, into ``build/compact/handoff/``.
The clock latencies, timing models, parasitics and scan chain order are
the derivative's own and come with its hand-off. The IR split above holds
for it too, with the block's 0.25% measured from its own feed points. Its
TopMetal1 straps are laid out again for the smaller core. They are about
113 um shorter, so the assumed chip grid crosses them in five rows instead
of six, and the chip's TopMetal2 straps and TopVia2 arrays must follow the
derivative's straps. The feed points stand in
``signoff/mortirolo_bpc_compact.power.toml``, written by the same script.

Abstract of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is 3,277.44 x 1,092.42 um (3.58 mm2, width over height
3.0002). The placement rows and the grid stay about 15 um inside it, as in
``mortirolo_bpc``. The block has 181 signal pins and its two supply pins,
with the same shapes (0.20 x 0.72 um on the outline), on Metal3 on the
west edge and on Metal2 on the north and south edges. Positions are
measured from the block's lower left corner, along y on the west edge and
along x on the others. ``scripts/compact_pins.py`` wrote the positions once
from the derivative's floorplan into ``flow/compact_pins.tcl``, which the
derivative and its respin both place, so both give the same table. The
table below was generated by ``scripts/pin_table.py`` from the abstract of
the release 1.3 build (``build/compact/views/mortirolo_bpc.lef`` of commit
8a6ce34), and ``base/pins.rst`` in the derivative's hand-off lists every
pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Direction
     - Layer
     - Centres along the edge (um)
   * - west
     - ``scan_in[7:0]``
     - input
     - Metal3
     - 2.10 to 7.98
   * - west
     - ``apb_pwdata[31:22,9:6]``
     - input
     - Metal3
     - 8.82 to 19.74
   * - west
     - ``apb_prdata[31:0]``
     - output
     - Metal3
     - 296.52 to 370.86
   * - west
     - ``clk``
     - input
     - Metal3
     - 313.32
   * - west
     - ``apb_pslverr``
     - output
     - Metal3
     - 346.08
   * - west
     - ``pclk``
     - input
     - Metal3
     - 346.92
   * - west
     - ``apb_paddr[11:2]``
     - input
     - Metal3
     - 348.60 to 358.68
   * - west
     - ``apb_pready``
     - output
     - Metal3
     - 355.32
   * - west
     - ``apb_penable``
     - input
     - Metal3
     - 357.84
   * - west
     - ``apb_psel``
     - input
     - Metal3
     - 359.52
   * - west
     - ``apb_pwrite``
     - input
     - Metal3
     - 360.36
   * - west
     - ``apb_pwdata[5:0]``
     - input
     - Metal3
     - 364.98 to 370.02
   * - west
     - ``presetn``
     - input
     - Metal3
     - 383.88
   * - west
     - ``scan_out[7:0]``
     - output
     - Metal3
     - 460.74 to 483.00
   * - west
     - ``scan_en``
     - input
     - Metal3
     - 469.14
   * - west
     - ``test_mode``
     - input
     - Metal3
     - 478.38
   * - west
     - ``rst_n``
     - input
     - Metal3
     - 534.66
   * - west
     - ``apb_pwdata[21:10]``
     - input
     - Metal3
     - 1,078.98 to 1,088.22
   * - west
     - ``apb_paddr[1:0]``
     - input
     - Metal3
     - 1,089.06 to 1,089.90
   * - south
     - ``mask_last``
     - input
     - Metal2
     - 1,123.68
   * - south
     - ``mask_valid``
     - input
     - Metal2
     - 1,132.32
   * - south
     - ``mask_ready``
     - output
     - Metal2
     - 1,134.24
   * - south
     - ``mask_data[7:0]``
     - input
     - Metal2
     - 1,140.00 to 1,147.68
   * - south
     - ``coef_valid``
     - input
     - Metal2
     - 1,308.00
   * - south
     - ``coef_ready``
     - output
     - Metal2
     - 1,342.56
   * - south
     - ``coef_data[15:0]``
     - input
     - Metal2
     - 1,356.00 to 1,445.28
   * - south
     - ``coef_block[4:0]``
     - input
     - Metal2
     - 1,404.00 to 1,447.20
   * - south
     - ``coef_last``
     - input
     - Metal2
     - 1,437.60
   * - north
     - ``cs_data[31:0]``
     - output
     - Metal2
     - 1,086.72 to 1,181.76
   * - north
     - ``cs_valid``
     - output
     - Metal2
     - 1,103.04
   * - north
     - ``cs_ready``
     - input
     - Metal2
     - 1,104.00
   * - north
     - ``cs_last``
     - output
     - Metal2
     - 1,107.84
   * - north
     - ``cs_block[5:0]``
     - output
     - Metal2
     - 1,124.16 to 1,182.72
   * - north
     - ``cs_kind[1:0]``
     - output
     - Metal2
     - 1,128.00 to 1,143.36

The supply pins are the TopMetal1 straps, 5 um wide and running from
y = 14.90 to 1,077.52 um: 43 ``VDD`` straps centred at x = 69.96 um and
every 75.6 um after it up to 3,245.16 um, and 43 ``VSS`` straps at
x = 32.16 um and every 75.6 um up to 3,207.36 um. The last strap of each
net lies within one pitch of the east core edge (3,262.08 um). The IR-drop
figure assumes the same chip grid as for ``mortirolo_bpc``, horizontal
TopMetal2 straps of both nets every 200 um, which crosses this outline in
five rows, at y = 114.90, 314.90, 514.90, 714.90 and 914.90 um: 215 feed
points a net. The release 1.3 run's drop from those points is in the
release record "Release 1.3: compact derivative", against the block's
0.25%.
