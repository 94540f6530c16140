Mortirolo-BPC integration notes
===============================

Mortirolo-BPC is a hard block with one instance in the compressor. It is
placed between the wavelet (DWT) engine to its south and the packetizer to
its north, with the APB bus, clocks, resets and test ports coming in from
the west. The outline is a 3:1 rectangle, estimated at 2,925 x 975 um
before the first synthesis and fixed at RTL freeze. The hand-off views are
the GDS, LEF, Liberty for each corner, netlist, SPEF and SDC, all built by
``make`` from the repository.

The ports and registers are specified in the *Mortirolo-BPC interface*
document. These notes cover what the chip must provide and respect around
the block.

Pins and timing
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 12 40

   * - Ports
     - Edge
     - Clock
     - Outside delay
     - Notes
   * - ``coef_*``
     - south
     - ``clk``
     - 3.3 ns
     - middle third of the edge, ``coef_ready`` driven by a flop
   * - ``mask_*``
     - south
     - ``clk``
     - 3.3 ns
     - middle third of the edge, ``mask_ready`` driven by a flop
   * - ``cs_*``
     - north
     - ``clk``
     - 3.75 ns
     - in the channel between the first two lane SRAMs, outputs driven by
       flops, ``cs_ready`` registered at the pin
   * - ``apb_*``
     - west
     - ``pclk``
     - 12 ns
     - APB3, outputs driven by flops
   * - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - west
     -
     -
     - resets may be asserted and released asynchronously
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - west
     - ``clk``, ``pclk``
     - 40% of the period
     -
   * - ``VDD``, ``VSS``
     - top
     -
     -
     - TopMetal1 vertical straps

Each outside delay is the time that the neighbour uses on its own side of
the pin, measured from the mean arrival of the clock at the block's port
registers. The block's Liberty view gives that insertion delay, and the
chip balances the DWT engine's and the packetizer's clocks against it.
Every driver is assumed to be at least an ``sg13g2_buf_4``, and every
output load at most 10 fF. Signal pins are on Metal2 and Metal3.

Routing and power
-----------------

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for
its grid, over its whole outline. The chip may cross the block on TopMetal2
only.

The block's supply pins are its TopMetal1 vertical straps. We assume that
the chip's grid has horizontal TopMetal2 straps over the block, with one
``VDD`` strap every 100 um (centred at y = 50, 150, 250 um and so on from
the block's lower edge) and one ``VSS`` strap every 100 um between them
(y = 100, 200, 300 um and so on), each dropping vias onto every block strap
of its net that it crosses. Those crossings are the feed points at which
the block's IR drop is computed.

The static IR drop limit of 3% per rail is the block's own share, measured
from those feed points. The chip's drop from its pads to the feed points
adds to it, so the chip must budget its own grid within the rest of the
supply tolerance. If the chip's straps end up at a wider pitch, the block's
drop must be computed again with the real feed points.

Clocks and resets
-----------------

``clk`` is the core clock at 120 MHz and ``pclk`` the APB clock at 40 MHz.
They are asynchronous and need no phase relation, and neither is divided
or generated inside the block. The crossings between them are inside the
block.

``rst_n`` resets the core and ``presetn`` the APB side. Each is active low,
may be asserted asynchronously and is released through a synchronizer
inside the block. Either may be used alone.

- After ``rst_n`` alone, the core drops every ready and ``cs_valid``,
  loses every block in flight and the tile sequence bit, and on release
  takes no beat until the APB side has sent the configuration again. The
  register values are kept. The DWT engine must restart at a tile
  boundary, and the packetizer must drop the blocks of every tile that
  had not completed.
- After ``presetn`` alone, the registers return to their reset values, so
  ``ENABLE`` is 0 in the core once the values have crossed. Blocks already
  taken finish. Software must write the configuration and set ``ENABLE``
  again before new traffic is accepted.

Scan
----

The block has full scan with 8 chains. Chains 0 to 6 are on ``clk`` and
chain 7 is on ``pclk``. In both scan modes ``test_mode`` is held at 1. It
opens every clock gate and connects ``rst_n`` and ``presetn`` straight to
the flops, bypassing their synchronizers, so the tester must hold both
resets high during shift. Both clocks run at 25 MHz (40 ns) in test, and
``scan_en`` selects shift. ``test_mode`` is 0 in functional use. The order
of each chain is written by the flow with the netlist.

In the respin, the flops taken from spare cells join chains of their own
clock domain, so the chain order differs between the two revisions and the
tester must use the one that matches the part.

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
  are signalled as the header reports them. Bits 0, 2, 3 and 4 are stored
  and reported but have no effect on the coding, so the packetizer must
  signal them as clear, whatever software wrote.
- The zero-plane field counts down from plane 28. The packetizer converts
  it to the number of zero bit-planes for the subband's own magnitude bit
  count. A block with no passes sends only its header, with zero planes 29
  and no passes, and is signalled as not included.

In the metal-only respin, style bit 3 (vertically causal context) takes
effect. With the respin the packetizer must signal bit 3 as the header
reports it. The block has no register that tells the two revisions apart,
so the software has to know which lot it runs on. The respin also adds a
sticky shift-underrun flag at ``STATUS`` bit 3, which reads 0 in the base.
