Mortirolo-BPC interface
=======================

This is what the block shows at its ports and registers. The testbench and
the reference model are written from it, so every rule that they check is
given here once.

Ports
-----

All core ports are sampled on the rising edge of ``clk``, the APB ports on
the rising edge of ``pclk``. The two clocks are asynchronous.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     -
     - core clock, 150 MHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low, asserted asynchronously, released through a
       two-flop synchronizer
   * - ``pclk``
     - in
     -
     - APB clock, 40 MHz
   * - ``presetn``
     - in
     - async
     - APB reset, active low, asserted asynchronously, released through a
       two-flop synchronizer
   * - ``coef_data[15:0]``
     - in
     - clk
     - wavelet coefficient, two's complement
   * - ``coef_block[4:0]``
     - in
     - clk
     - code-block index within the tile (0 to 18)
   * - ``coef_last``
     - in
     - clk
     - last coefficient of the code-block
   * - ``coef_valid``, ``coef_ready``
     - in, out
     - clk
     - handshake of the coefficient stream
   * - ``mask_data[7:0]``
     - in
     - clk
     - eight ROI mask pixels, bit ``i`` is pixel ``x = 8k + i``
   * - ``mask_last``
     - in
     - clk
     - last beat of the tile's mask
   * - ``mask_valid``, ``mask_ready``
     - in, out
     - clk
     - handshake of the mask stream
   * - ``cs_data[31:0]``
     - out
     - clk
     - code-stream word, format by ``cs_kind``
   * - ``cs_kind[1:0]``
     - out
     - clk
     - 0 header, 1 code bytes, 2 pass length (3 is not used)
   * - ``cs_block[5:0]``
     - out
     - clk
     - bit 5 is the tile sequence bit, bits 4:0 the code-block index
   * - ``cs_last``
     - out
     - clk
     - last word of the code-block
   * - ``cs_valid``, ``cs_ready``
     - out, in
     - clk
     - handshake of the code-stream link
   * - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata[31:0]``
     - in
     - pclk
     - APB3 request
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - pclk
     - APB3 response
   * - ``test_mode``
     - in
     - static
     - 1 in both scan modes, opens the scaler's and the lanes' clock gates
       and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - clk, pclk
     - scan shift enable, which also opens the register bank clock gates
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - clk, pclk
     - scan chains 0 to 6 on ``clk``, chain 7 on ``pclk``

A beat is a cycle with valid and ready both high. Every stream follows the
usual valid/ready rules: once ``cs_valid`` is high, ``cs_valid`` and the
word stay unchanged until the beat. The block never waits for a valid
before raising a ready, and ``coef_ready`` and ``mask_ready`` never depend
on ``coef_valid`` or ``mask_valid`` in the same cycle.

Tiles and code-blocks
---------------------

A tile is 128 x 128 pixels. Three levels of the 5/3 wavelet give 19
code-blocks, numbered as below. Level 1 is the finest. Within a subband of
four blocks, the blocks are in raster order (index ``b`` covers subband
rows ``32 * (b div 2)`` onward and columns ``32 * (b mod 2)`` onward).

.. list-table::
   :header-rows: 1

   * - Index
     - Subband
     - Block size
     - Subband size
   * - 0 to 3
     - HL1
     - 32 x 32
     - 64 x 64
   * - 4 to 7
     - LH1
     - 32 x 32
     - 64 x 64
   * - 8 to 11
     - HH1
     - 32 x 32
     - 64 x 64
   * - 12, 13, 14
     - HL2, LH2, HH2
     - 32 x 32
     - 32 x 32
   * - 15, 16, 17, 18
     - LL3, HL3, LH3, HH3
     - 16 x 16
     - 16 x 16

HL is high-pass along the rows (horizontal) and low-pass along the columns,
LH the reverse.

Coefficient stream
------------------

A code-block arrives as consecutive beats in stripe-column order: stripes of
four rows from the top, within a stripe the columns from the left, within a
column the four rows from the top. Beat ``k`` of a block of width ``W``
holds row ``4 * (k div 4W) + (k mod 4)`` and column ``(k div 4) mod W``. A
32 x 32 block has 1024 beats and a 16 x 16 block 256.

``coef_block`` is taken from a block's first beat. ``coef_last`` is
expected on the block's last beat, counted from its size.

The 19 blocks of a tile arrive in any order, one after the other, each
index once. The first block after the 19th of a tile starts the next tile.
The coefficient tile ``n`` belongs to the mask tile ``n``.

The coefficient magnitude has at most 14 bits. A coefficient whose magnitude
is above 16383 (including -32768) is coded with magnitude 16383 and its
sign, and sets ``STATUS.SATURATED``.

Framing errors set ``STATUS.COEF_FRAME``:

- ``coef_last`` high on a beat other than the block's last, or low on the
  block's last beat. The block still ends on its counted last beat.
- A reserved index (19 to 31) on a block's first beat. That beat is taken
  and dropped, and the next beat is again a block's first beat.

Repeated or missing indices within a tile are not detected.

Mask stream
-----------

The mask of a tile is 2048 beats in line order, 16 beats a line, with
``mask_last`` on the last. ``mask_last`` on another beat, or missing on the
2048th, sets ``STATUS.MASK_FRAME``, and the tile still ends on its 2048th
beat.

The block keeps the masks of two tiles. ``mask_ready`` is high while the
block has room for the tile being received, whatever the coefficient port
does. A tile's mask room is freed once the scaler has read the mask of the
tile's last code-block.

Ordering rule for the source. The ROI mask of a coefficient depends on one
more pixel line than the coefficient itself: a level-1 high-pass row ``n``
needs mask line ``2n + 3``, and the wavelet needs only line ``2n + 2``. The
scaler admits a block only when the mask lines that it needs have arrived,
so the source must never hold back the mask of line ``L + 1`` until
coefficients computed from lines up to ``L`` are accepted. The simplest way
to keep this is to send the mask independently of the coefficients. A
source that emits each block as soon as its pixel lines are in is served
with these mask lines:

.. list-table::
   :header-rows: 1

   * - Blocks
     - Mask lines needed
   * - 0, 1 (HL1, upper row)
     - 0 to 63
   * - 4, 5, 8, 9 (LH1 and HH1, upper row)
     - 0 to 65
   * - all others
     - the whole tile

ROI mask propagation
--------------------

The pixel mask is carried to the coefficients by the support of the 5/3
synthesis filters. In one dimension, over ``N`` samples giving low-pass
``L[0 .. N/2-1]`` and high-pass ``H[0 .. N/2-1]``:

- a masked sample ``2m`` marks ``L[m]``, ``H[m-1]`` and ``H[m]``;
- a masked sample ``2m+1`` marks ``L[m]``, ``L[m+1]``, ``H[m-1]``,
  ``H[m]`` and ``H[m+1]``.

At the tile edges the indices are reflected by symmetric extension. A
reflected index always lands on a coefficient that the same sample marks
already, so in effect indices outside the range are dropped. The rule is
applied to each line (giving the horizontal L and H halves), then to each
column of those halves (giving LL, HL, LH, HH), and again to the LL mask for
the next level, three times in all. A coefficient is an ROI coefficient when
its mask bit is set.

Scaling and planes
------------------

Each coefficient has a sign, a magnitude ``m`` of at most 14 bits and an ROI
flag. The coded magnitude is ``m << s`` for an ROI coefficient and ``m`` for
a background one, where ``s`` is the ROI shift (0 to 15). For a block, let
``B`` be the OR of its background magnitudes and ``R`` the OR of its ROI
magnitudes. The top plane is the larger of ``msb(B)`` and ``msb(R) + s``,
each term taken only when its OR is nonzero, where ``msb(x)`` is the index
of the highest set bit. The top plane is at most 28. A block whose ORs are
both zero has no coding passes.

The shift ``s`` and the code-block style used for all 19 blocks of a tile
are the values that the core holds at the first beat of the tile's first
block. A register write or an APB reset during a tile affects the next tile
only, so every tile has exactly one shift and one style.

Bit-plane coding
----------------

Every block with passes is coded by the JPEG 2000 block coder (ITU-T T.800,
Annex D) from its top plane down: a cleanup pass on the top plane, then the
significance propagation, magnitude refinement and cleanup passes on every
lower plane down to plane 0. A block with top plane ``p`` has
``3p + 1`` passes, at most 85. Contexts, sign coding, run-length coding,
the initial context states (zero coding context 0 at state 4, run-length at
state 3, uniform at state 46, all others at state 0, every MPS 0) and the
zero-coding tables by subband follow the standard. LL3 uses the LL table.

The MQ coder follows T.800 Annex C, and each block ends with the standard
flush. One code-word segment covers the whole block.

Code-block style bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Effect in this revision
   * - 0
     - selective arithmetic coding bypass
     - reserved, stored and reported, no effect on coding
   * - 1
     - reset context probabilities
     - every context returns to its initial state after each pass
   * - 2
     - termination on each pass
     - reserved, stored and reported, no effect on coding
   * - 3
     - vertically causal context
     - reserved, stored and reported, no effect on coding (takes effect in
       the metal-only respin)
   * - 4
     - predictable termination
     - reserved, stored and reported, no effect on coding
   * - 5
     - segmentation symbols
     - after each cleanup pass, the symbols 1, 0, 1, 0 are coded in the
       uniform context

The packetizer must signal the reserved bits as clear.

Pass lengths
------------

Pass lengths are cumulative byte counts from the start of the block's
code bytes. For the final pass it is the length ``L`` of the flushed
block. For every other pass ``p``, the block reports ``T_p = N_p + 4``,
where ``N_p`` is the number of bytes that the coder has placed in the code
stream after the last decision of pass ``p``, counting the byte still held
in its byte register ``B``. In the terms of T.800 Annex C, ``N_p = BP -
BPST + 1`` at that moment, which is 0 before the first byte-out. The
truncation length of pass ``p`` is ``min(T_p, L)``, which the packetizer
takes. ``T_p`` never decreases from one pass to the next.

The final length ``L`` counts every byte of the flushed block, after the
standard drops a trailing 0xFF.

Code-stream words
-----------------

Every word carries its block in ``cs_block``. For one block the words are:
the header first, then the code words in byte order and the pass-length
words in pass order, and last the pass-length word of the final pass with
``cs_last`` high. Code words and non-final pass-length words of one block
can come in any order relative to each other. Words of different blocks
interleave in any order. A block with no passes sends only its header, with
``cs_last`` high.

.. list-table:: Header, ``cs_kind`` = 0
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - number of passes, 0 to 85
   * - 7
     - 1 for a 16 x 16 block
   * - 12:8
     - zero planes, ``28 - top plane``, or 29 for a block with no passes
   * - 19:16
     - ROI shift ``s`` used for the block
   * - 29:24
     - code-block style used for the block
   * - others
     - 0

.. list-table:: Code bytes, ``cs_kind`` = 1
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - first byte
   * - 23:16, 15:8, 7:0
     - the next three bytes

The block's last code word is padded with zero bytes. The number of valid
bytes follows from the final length.

.. list-table:: Pass length, ``cs_kind`` = 2
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - cumulative length ``T_p`` in bytes, or ``L`` for the final pass
   * - 22:16
     - pass number, from 0 (the top plane's cleanup pass)
   * - others
     - 0

The tile sequence bit starts at 0 after a core reset and toggles with every
tile. No block of tile ``n + 2`` starts until every block of tile ``n`` has
left on ``cs_*``, so the bit never names two tiles at once. While it waits,
the scaler's input buffer takes the first two beats of tile ``n + 2`` and
then holds ``coef_ready`` low.

Registers
---------

APB3, 32-bit registers at word addresses. ``apb_paddr[1:0]`` are ignored.
An unmapped address reads 0, ignores writes and completes after one wait
state. Writes to read-only fields are ignored. ``apb_pslverr`` is high
only for the core-domain accesses described under resets.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 10 56

   * - Offset
     - Register
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``: while 0, ``coef_ready`` and ``mask_ready`` are low
       from the next beat on, also within a block or a mask line. Every
       block whose last beat was taken is coded and sent, and a partly
       received block waits in the core until ``ENABLE`` is 1 again.
       Bits 2:1 ``LANE_OFF`` in the second respin only (section Lane
       isolation); in the base and the first respin they read 0 and
       ignore writes.
   * - 0x004
     - ``ROI_SHIFT``
     - RW
     - 0
     - bits 3:0, the ROI shift ``s``
   * - 0x008
     - ``CB_STYLE``
     - RW
     - 0
     - bits 5:0, the code-block style
   * - 0x00C
     - ``STATUS``
     - RW1C
     - 0
     - bit 0 ``SATURATED``, bit 1 ``COEF_FRAME``, bit 2 ``MASK_FRAME``
       (sticky, cleared by writing 1); bit 3 reserved for the respin's
       shift-underrun flag, reads 0; bit 8 ``BUSY``, read-only, high from
       the first beat of a block until its last word has left on
       ``cs_*``, also while the block is only partly received
   * - 0x010
     - ``TILE_COUNT``
     - RO
     - 0
     - bits 15:0, tiles whose 19 blocks have left on ``cs_*`` since the
       core reset, wrapping
   * - 0x014
     - ``BLOCK_COUNT``
     - RO
     - 0
     - bits 15:0, blocks whose last word has left on ``cs_*`` since the core
       reset, wrapping

A transfer is decoded in its access phase (``apb_psel`` and
``apb_penable`` high), so an access to ``CTRL``, ``ROI_SHIFT``,
``CB_STYLE`` or an unmapped address completes after one wait state.

``CTRL``, ``ROI_SHIFT`` and ``CB_STYLE`` live in the APB domain and are
copied to the core. Configuration words cross to the core one at a time.
A word is crossing from the ``pclk`` edge that loads it until the register
file has seen the core's acknowledge fall, and the next word is loaded
only after that, with the registers as they are then. A write therefore
waits for at most one word that is already crossing.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Bound
     - ``clk`` 150 MHz
     - ``clk`` 120 MHz
   * - A write reaches the core after its transfer ends, when no other
       word is crossing in the last cycle of the transfer
     - 1 ``pclk`` + 3 ``clk`` cycles
     - 1 ``pclk`` + 3 ``clk`` cycles
   * - A write reaches the core after its transfer ends, otherwise
     - 7 ``pclk`` + 3 ``clk`` cycles
     - 9 ``pclk`` + 3 ``clk`` cycles
   * - A word may still be crossing after a configuration write ends
     - 12 ``pclk`` cycles
     - 16 ``pclk`` cycles
   * - A word may still be crossing after ``presetn`` or ``rst_n`` rises
     - 23 ``pclk`` cycles
     - 29 ``pclk`` cycles

No word is crossing once both of the last two bounds have passed for the
last write and the last reset. The figures follow from the handshake. From
one word's request to the next takes at most seven ``pclk`` cycles: two
until the acknowledge is seen, one to drop the request, two until the
acknowledge is seen low, one to load the next word and one to raise its
request. At 120 MHz three ``clk`` cycles last as long as one ``pclk``
cycle, so each edge of the acknowledge can be seen one cycle later, and
the count is nine. The slowest write has its register update in the very
cycle that loads another word, and its own word's request rises seven
(nine) cycles after its transfer ends. That word is then crossing for
five (seven) more cycles. After a reset up to three words cross: one
loaded before the register file has seen the core's reload request, the
reload answer, and one more, because the reload request is still seen
while the answer is loaded. The first of them has its request up at most
four ``pclk`` cycles after the reset ends, which gives 4 + 7 + 7 + 5 = 23
(4 + 9 + 9 + 7 = 29) cycles. While the core waits for its configuration
after a core reset, a write is either in the word that ends the wait or
reaches the core within the first two bounds (section Resets).

A cleared ``ENABLE`` holds both readies low from two ``clk`` cycles after
the core has taken it. ``STATUS``,
``TILE_COUNT`` and ``BLOCK_COUNT`` live in the core domain. A read of one
of them takes a snapshot in the core and completes with wait states once
the snapshot has crossed. A write of 1 to a
``STATUS`` bit clears it in the core, and the transfer completes once the
clear has been applied.

Where a register access meets core activity, the outcome is:

- A configuration write that reaches the core in the same cycle as a
  tile's first beat applies from the next tile.
- A ``STATUS`` clear in the same core cycle as a new event on that bit
  leaves the bit set.
- A snapshot is taken in one core cycle, so a count that changes in that
  cycle shows its old value. Every read takes its own snapshot, so reads
  of two core registers show two different cycles.

Arbitration inside the block has no visible effect on the words, only on
their order: when several lanes have words for the link in one cycle, the
merger serves them round-robin, and the words' order between blocks is free.
The mask SRAM's single port serves a propagator write before a scaler read
in the same cycle, and the read waits a cycle.

Lane isolation
~~~~~~~~~~~~~~

The second respin, ``mortirolo_bpc_respin2``, adds ``CTRL.LANE_OFF`` in
bits 2:1 (read-write, reset 0). It keeps one lane away from new blocks,
for a part whose lane SRAM or state SRAM has failed.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - ``LANE_OFF``
     - Lanes in service
   * - 0
     - lanes 0, 1 and 2
   * - 1
     - lanes 1 and 2 (lane 0 out)
   * - 2
     - lanes 0 and 2 (lane 1 out)
   * - 3
     - lanes 0 and 1 (lane 2 out)

A write reaches the core like every ``CTRL`` write (section Registers).
From the cycle after the core takes the new word, no block is admitted to
the lane that is out, and the block that is admitted in the cycle in which
the word is taken still follows the old setting. Blocks already admitted to that lane finish and leave as usual.
Every block carries the same words whichever lanes are in service, and
only the order between blocks may change, which is free anyway.

At most one lane is ever out, so a change from one lane to another never
leaves the scaler without a lane, and the ports never stall for it. A
stream then takes at most 1.5 times as long as with three lanes, which
the source must allow for (integration notes, section Lane isolation).

With a lane out:

- ``rst_n`` alone: the core's copy clears, and the core takes no beat
  until the register file has sent its configuration again. That word
  carries ``LANE_OFF``, so the lane stays out.
- ``presetn`` alone: ``CTRL`` returns to 0, and once the reset values
  have reached the core, every lane is in service again.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Event
     - Core side
     - APB side
   * - ``rst_n`` alone
     - All core state is cleared: lanes, mask rooms, blocks in flight,
       status and counters, the tile sequence bit. ``coef_ready``,
       ``mask_ready`` and ``cs_valid`` are low from the assertion on. The
       core asks for the configuration from the assertion on, and after
       the release takes no beat until a configuration word has arrived
       whose request rose after the release. That word carries every write that completed before
       the release, a write during the reset included.
     - Registers keep their values and are sent again to the core once it
       leaves reset. While the core is in reset, and until the resent
       configuration has arrived there, a ``STATUS``, ``TILE_COUNT`` or
       ``BLOCK_COUNT`` access completes after one wait state with
       ``apb_pslverr`` high and reads 0, and a pending one ends the same
       way, unless the core took its snapshot before the reset. Such an
       access can end normally with that snapshot, up to about three
       ``pclk`` cycles after the assertion, because the acknowledge and
       the reload request cross in separate synchronizers. A read never
       returns a snapshot taken after the reset for a request that was
       already pending.
   * - ``presetn`` alone
     - The core keeps its copy of the configuration until the reset
       values arrive after release. A write that has not reached the core
       when ``presetn`` falls may be lost, and the core then keeps its
       older copy. The tile in progress keeps its captured shift and
       style. Blocks in flight finish.
     - Registers return to their reset values. ``apb_pready`` is low
       while the APB side is in reset, so no transfer completes. After
       release the reset values are sent to the core, so ``ENABLE`` is 0
       there from then on.
   * - both
     - as for ``rst_n``
     - as for ``presetn``

A transfer that starts in the first ``pclk`` cycle after ``presetn`` rises
is held with ``apb_pready`` low until the synchronized reset has ended, and
then completes normally.
