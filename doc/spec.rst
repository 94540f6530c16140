Mortirolo-BPC specification
===========================

Mortirolo-BPC sits in the Earth-observation image compressor between the
wavelet (DWT) engine and the packetizer. It takes the wavelet coefficients
and the pixel ROI mask of one 128 x 128 tile at a time, raises the ROI
coefficients above the background by the max-shift method, and codes every
code-block with the JPEG 2000 bit-plane coder (ITU-T T.800, Annexes C and
D). Code bytes and pass lengths leave on one 32-bit link, each word tagged
with its code-block.

The block is built flat as one level, ``mortirolo_bpc``, in IHP SG13G2 at
150 MHz (6.667 ns). Release 1.1 was signed off at 120 MHz (8.333 ns), and
the figures marked as release 1.0 or 1.1 measurements were taken at that
clock. The block was planned at about 32,000 cells and has 8 SRAMs.
Release 1.2 synthesizes to 80,042 cells with 12,938 flops and places
99,584 cells with the clock tree, repair buffers and spares (the release
1.2 run, commit a59a1b3, see `Outline and area`_). We keep it flat because
even that size is small for the flow, timing stays in one database, and
the metal-only respin becomes a single edit. Flat timing across a hierarchy
therefore does not apply to this block. Release 1.3 adds a derivative in a
smaller outline, ``mortirolo_bpc_compact``, with the same RTL (see `Compact
derivative`_).

What the block shows at its ports and registers is specified in the
*Mortirolo-BPC interface* document. This document covers how the block
works inside and how it is laid out.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 46 28

   * - Module
     - Count
     - Job
     - Storage
   * - ``bpc_mask_prop``
     - 1
     - dilates the pixel mask through three levels of 5/3 support and
       writes the per-level masks of a tile
     - 2 mask SRAMs (512 x 32), one per tile, alternating
   * - ``bpc_scaler``
     - 1
     - flags ROI coefficients, finds each block's top plane, loads the
       block into a free lane half
     - none
   * - ``bpc_lane``
     - ``NUM_LANES`` = 3
     - pass scans, context formation, MQ coder and byte packing for one
       block at a time
     - 1 lane SRAM (512 x 64), 1 state SRAM (256 x 16, two-port)
   * - ``bpc_merge``
     - 1
     - merges the lanes' words onto ``cs_*``, round-robin
     - none
   * - ``bpc_regs``, ``bpc_core_regs``
     - 1 each
     - APB3 register file on ``pclk`` and its core-side copy on ``clk``
     - none

SRAMs, clock gates and synchronizers sit behind wrappers
(``bpc_sram_1p512x64``, ``bpc_sram_1p512x32``, ``bpc_sram_2p256x16``,
``bpc_clock_gate`` on ``sg13g2_slgcp_1``, ``bpc_sync`` and
``bpc_reset_sync``). The SRAMs' BIST ports are tied off.

A tile passes through the block like this. The mask streams into the
propagator, which fills the tile's mask SRAM level by level. The
coefficients of a code-block stream into the scaler, which looks up each
coefficient's ROI bit, packs four coefficients into one lane SRAM word and
finds the block's top plane on the way. When the block's last word is
written, the scaler dispatches a descriptor to the lane. The lane codes the
block from its top plane down while the next block loads into the other
half of its SRAM. Its words go through the merger to the packetizer.

``NUM_LANES`` can be 2 to 4. The SRAM count is 2 + 2 x ``NUM_LANES``. Two
lanes cannot meet the throughput target (see `Throughput budget`_). After
the first synthesis we keep 3 unless another value comes nearer the pair
of 32,000 cells and 8 SRAMs, by the sum of the relative errors, and still
meets the target. With 4 lanes the SRAM count alone is 25% over, so in
practice the value stays at 3.

Tiles and code-blocks
---------------------

Three DWT levels give 19 code-blocks a tile. Twelve are 32 x 32 at level 1
and three are 32 x 32 at level 2. The four level-3 subbands are only
16 x 16, so their blocks are 16 x 16 too. Every lane handles both sizes.
The numbering and the stripe-column order of the beats are given in the
interface document.

The ROI shift ``s`` (0 to 15) and the code-block style are captured once a
tile, at the first beat of the tile's first block, and used for all 19
blocks. JPEG 2000 signals one shift and one style per tile-component, so a
tile coded with two shifts could not be decoded. A register write during a
tile, or an APB reset, takes effect at the next tile.

Mask propagator
---------------

The mask arrives 8 pixels a beat in line order, 16 beats a line and 2048
beats a tile. Each line is split into its horizontal low and high halves by
the support rule, and the result is ORed into three row accumulators per
level, so that a vertical low row completes on every odd line and a
vertical high row one line later. The level-1 LL row feeds level 2 the same
way, and the level-2 LL row feeds level 3. The line buffers are 128, 64 and
32 bits wide.

The support rule follows from the inverse 5/3 lifting steps. In one
dimension a masked even sample ``2m`` marks low-pass ``m`` and high-pass
``m-1`` and ``m``. A masked odd sample ``2m+1`` marks low-pass ``m`` and
``m+1`` and high-pass ``m-1``, ``m`` and ``m+1``. Indices outside the tile
reflect onto coefficients that the same sample already marks, so they can
simply be dropped.

Finished rows wait in one holding register per level until they are
written into the tile's mask SRAM. The propagator accepts a beat every
cycle while a mask SRAM is free, and it publishes for each buffer how many
lines of the tile are complete. Its writes (at most one every four beats)
share the SRAM's single port with the scaler's reads. A write goes first,
and a read in the same cycle waits one cycle.

The mask of a coefficient depends on one more pixel line than the
coefficient does. A level-1 high-pass row ``n`` needs mask line ``2n + 3``
while the wavelet needs only line ``2n + 2``. The scaler therefore admits a
block only once the lines that it needs are complete, and the source must
deliver the mask one line ahead of the coefficients it has computed. If the
source stopped taking pixels and mask while a coefficient was stalled, the
block would never be admitted. This ordering rule is part of the interface
and of the integration notes.

Scaler
------

Coefficients pass a skid buffer at the port, so ``coef_ready`` is a flop
and every input is registered. A block is admitted when its tile may start,
its mask rows are in the mask SRAM and a lane half is free. Its beats then
pass a two-stage pipeline. The first stage looks up the ROI bit in a
two-stripe mask buffer that is fetched ahead of the beats. The second
stage saturates the magnitude to 14 bits and packs four beats into one lane
SRAM word. A block goes to the lowest-numbered lane with a free half, lower
half first. With no half free, ``coef_ready`` is low.

Each coefficient is stored as sign, ROI flag and 14-bit magnitude. The
shifted magnitude is never stored, so a stripe column fits one 64-bit word
for any ``s``. While the block streams in, the scaler ORs the background
magnitudes (``B``) and the ROI magnitudes (``R``) separately and keeps
``bg_msb`` = msb(``B``) and ``bg_nonzero`` as registers. The top plane is
the larger of msb(``B``) and msb(``R``) + ``s``, each term taken only when
its OR is nonzero. It is at most 13 + 15 = 28, so a block has at most 29
planes and 3 x 28 + 1 = 85 passes. A block whose ORs are both zero has no
passes.

After the last word the scaler sends the block's descriptor: index, tile
sequence bit, ``s``, the six style bits, top plane, a coded flag and the
block size. The lane keeps one descriptor per SRAM half and never reads the
live configuration.

At most two tiles are in flight between the scaler and the merger's
output. The first block of tile ``n`` waits until every block of tile
``n - 2`` has left the merger, so the tile bit in ``cs_block`` never names
two tiles at once. A mask SRAM is released when
the scaler has read the mask of its tile's last block.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 8 20 42

   * - Macro
     - Count
     - Used as
     - One word holds
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 2
     - mask SRAM, one tile each
     - one subband mask row, or half of a level-1 row
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 3
     - lane SRAM, two blocks
     - one stripe column of four coefficients
   * - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 3
     - state SRAM, coding state of the block being coded
     - the coded-in-SP flags of one stripe column, tagged with the plane
       number

A tile's masks are the HL, LH and HH masks of levels 1 and 2 and all four
level-3 masks, 12,288 + 3,072 + 1,024 = 16,384 bits. That is exactly one
512 x 32 SRAM. The word map is below. Bit ``i`` of a word is subband column
``i``, or column ``32 + i`` in the upper half of a level-1 row.

.. list-table::
   :header-rows: 1

   * - Subband
     - Word address
     - Bits
   * - HL1
     - 2 x row + half
     - 31:0
   * - LH1
     - 128 + 2 x row + half
     - 31:0
   * - HH1
     - 256 + 2 x row + half
     - 31:0
   * - HL2
     - 384 + row
     - 31:0
   * - LH2
     - 416 + row
     - 31:0
   * - HH2
     - 448 + row
     - 31:0
   * - LL3
     - 480 + row
     - 15:0
   * - HL3
     - 480 + row
     - 31:16
   * - LH3
     - 496 + row
     - 15:0
   * - HH3
     - 496 + row
     - 31:16

In a lane SRAM word, row ``r`` of the stripe column (0 to 3) sits in bits
``16r + 15`` down to ``16r`` as sign (bit 15), ROI flag (bit 14) and
magnitude (bits 13:0). Half ``h`` of the SRAM holds one block at addresses
``256h + stripe x W + column``, with ``W`` = 32 or 16. A 32 x 32 block
takes 256 words and a 16 x 16 block 64.

Coding lane
-----------

Pass order
~~~~~~~~~~

A lane codes one block while the next loads into the other half of its
SRAM. Loads have priority on the single port and delay the lane's reads.
Coding starts in the cycle after the last load write. For each plane from
the top one down, the lane runs the significance propagation (SP),
magnitude refinement (MR) and cleanup (CU) scans in the standard's order.
The top plane has a cleanup pass only. A single MQ coder then sees the
decisions in exactly the order a standard decoder expects.

Context formation
~~~~~~~~~~~~~~~~~

The plan asked for a context unit that takes one stripe column a cycle and
evaluates all three passes at once. The lane is built coefficient-serial
instead, because a whole column in one cycle chains the four rows'
significance updates through one 6.667 ns stage. The scan fetches only the
stripe columns that the current pass can code, plus their significant
neighbours, and the context unit codes in each cycle up to two
coefficients in SP and CU, a whole refinement column, or a run-length
group with its position and sign. It sends up to four ops a cycle into a
decision FIFO of 16 entries, and the MQ coder takes one a cycle. The
context unit sees the coefficient, its left neighbour as coded in this
pass, its right neighbour as at the pass start, the rows above and below
the stripe, and the column's coded-in-SP flags.

On the workload the lane spends about 1.05 cycles for each MQ decision,
and the block reaches 4.92 cycles a coefficient (the bench's workload run),
inside the target of 5. Passes do not overlap, and a block starts three to
four cycles after its dispatch. The decision FIFO hides most of the pass
turnarounds.

Significance at the start of a plane follows from the coded magnitude
(``m << s`` for an ROI coefficient). A coefficient is significant in plane
``p`` when its coded magnitude has a bit set above ``p``. Within the plane,
the only new state is whether SP coded a coefficient. The state SRAM holds
that flag for each coefficient, written with the plane number as a tag, so
a word that the SP scan skipped in this plane reads as clear. The block's first coded plane is
cleanup only and visits every column, and its scan writes every word of the
block (64 or 256) with clear flags while the write port is otherwise idle.
Contents left by a reset or an earlier block are therefore never read.

A register array in each lane holds significance and sign of the top row of
stripes 1 to 7 and of the bottom row of stripes 0 to 6, 448 coefficients
of 2 bits each. It is updated as those coefficients become significant and
gives the rows above and below a stripe without a second SRAM read, for
skipped columns too. The row below reaches every use (zero coding, sign
coding and the run-length test) through one named point, ``below_sig``
and ``below_sign``, which the respin needs.

Style bit 1 returns every context to its initial state after each pass.
Style bit 5 codes the segmentation symbols 1, 0, 1, 0 in the uniform
context after each cleanup pass. Bits 0, 2, 3 and 4 are stored and
reported but have no effect in this revision.

Skipping columns
~~~~~~~~~~~~~~~~

Each scan skips the stripe columns that have nothing to code in its pass.
Three summary bits a column, held in registers and updated as the scans go,
tell the lane where the work is:

- none of the four is significant,
- all four are significant,
- cleanup still has a coefficient to code.

The third bit is set at the start of a plane for every column that is not
all significant, and the SP scan clears it once every insignificant
coefficient of the column has been coded in SP. Cleanup then skips such a
column without reading it.

Sign and significance contexts need the horizontal neighbours, including
their signs, which the summary bits do not hold. A column with nothing to
code is therefore still read, without decisions, when the column before or
after it is visited and it holds a significant coefficient. A neighbour
with no significant coefficient adds nothing to a context, so it is not
read. Only runs of columns with nothing to code and no visited neighbour
are skipped, and a scan then costs about one cycle per decision.

MQ coder
~~~~~~~~

The coder takes one decision a cycle, back to back in the same context
too. Stage 1 reads the context's state index and MPS from 19 context
registers, with a bypass when the previous decision used the same context.
Stage 2 updates the interval and code registers and renormalizes by a
leading-zero count. The loop that must close in one cycle is state index,
Qe table, ``A - Qe``, exchange test, next index, context register. A
byte-out stage after it propagates carries, stuffs bits and can emit two
bytes in one cycle. Each block ends with the standard flush, and one
code-word segment covers the whole block.

For every non-final pass the lane reports ``T_p = N_p + 4``, where ``N_p``
counts the bytes placed after the pass's last decision, the byte in the
coder's ``B`` register included. The four extra bytes cover the bits still
held in the ``C`` register (at most 26, and four bytes carry at least 30
even with bit stuffing), so a decoder given ``T_p`` bytes decodes every
decision of the pass. Near the end of a block ``T_p`` can run past the
flushed length ``L``, so the packetizer takes ``min(T_p, L)``. The final
pass reports ``L``.

Bytes are packed into 32-bit words in a 4-word output FIFO. The header is
sent when coding starts, and a block with no passes sends only its header.

Throughput budget
-----------------

The target is one coefficient every 5 cycles, sustained, at an average of
20 coded planes and 14 MQ decisions a coefficient. Per tile:

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles a tile
   * - coefficients, 128 x 128
     - 16,384
   * - lane cycles, 16,384 x 5 x 3 lanes
     - 245,760
   * - MQ decisions, 16,384 x 14
     - 229,376
   * - load writes stealing SRAM cycles, 16,384 / 4
     - 4,096
   * - left for fixed costs
     - 12,288, or 646 a block over 19 blocks

The fixed costs are pass and plane turnarounds, the flush, context set-up
and the neighbour reads of skipped columns. They are not spread evenly. A
32 x 32 block has 15 x 1024 - 14 x 1024 - 256 = 768 cycles to spare, and a
16 x 16 block only 15 x 256 - 14 x 256 - 64 = 192. A block with 20 planes
has 58 passes, which leaves a 16 x 16 block about 3 cycles a pass.
Turnarounds must therefore overlap the MQ coder's work through the decision
FIFO rather than stop it.

Two lanes would need (229,376 + 4,096) / 16,384 / 2 = 7.1 cycles a
coefficient before any fixed cost, so they cannot meet the target.

The third summary bit is what keeps cleanup inside this budget. Take a
plane in which rows 0 and 2 of every stripe column are already significant.
SP codes rows 1 and 3 and MR codes rows 0 and 2, so cleanup has nothing
left. With only the first two bits every column is mixed and must be read,
which is 256 reads without a decision in a 32 x 32 block. The FIFO hides
16 of them, so the MQ coder idles for about 240 cycles, and four such
planes (960 cycles) use up more than the block's 768. Columns stay mixed
from the top plane of their first coefficient to that of their last, which
is commonly several planes and longer at ROI edges. With the third bit the
cleanup scan of such a plane reads no column at all. The bit costs 256
flops a lane, 768 in the block.

The testbench's workload run prints ``FIGURE cycles_per_coefficient``,
``FIGURE coded_planes_per_coefficient`` and
``FIGURE mq_decisions_per_coefficient``. The limits hold them to at most
5, at least 20 and at least 14.

Output merger
-------------

Each lane's words land in a two-entry input buffer at the merger, so the
lane-to-merger buses are registered at both ends. A round-robin arbiter
moves one word a cycle into a skid buffer that drives ``cs_*`` from flops.
``cs_ready`` is registered at the north pins and enables only the ``cs_*``
and skid flops. Words of different blocks interleave, and the order within
a block is the one given in the interface document. The merger reports
each block whose last word has left, and each tile whose 19 blocks have
left, to the scaler and the status counters.

Registers
---------

The registers are specified in the interface document (section
Registers). In summary:

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 56

   * - Offset
     - Register
     - Lives in
     - Holds
   * - 0x000
     - ``CTRL``
     - ``pclk``
     - ``ENABLE``
   * - 0x004
     - ``ROI_SHIFT``
     - ``pclk``
     - ``s``
   * - 0x008
     - ``CB_STYLE``
     - ``pclk``
     - the six style bits, all stored and read back
   * - 0x00C
     - ``STATUS``
     - ``clk``
     - sticky ``SATURATED``, ``COEF_FRAME``, ``MASK_FRAME`` (write 1 to
       clear) and ``BUSY``
   * - 0x010, 0x014
     - ``TILE_COUNT``, ``BLOCK_COUNT``
     - ``clk``
     - tiles and blocks that have left on ``cs_*``

The first version of the control register also had a soft-flush bit. We
dropped it because a core reset alone already does everything a flush
would have to do (empty the lanes, the mask rooms, the tile state and the
tile bit), while the APB registers keep their values and are reloaded. A
flush would be a second route into the same state with its own crossing
and its own tests.

Clocks, resets and crossings
----------------------------

``clk`` (core, 150 MHz) and ``pclk`` (APB, 40 MHz) are asynchronous. There
is no divided or generated clock. Each reset is asserted asynchronously and
released through a two-flop synchronizer (``bpc_reset_sync``) in its own
domain.

Configuration goes to the core as one held word with a four-phase request
and acknowledge. The APB side sends it again after every write to
``CTRL``, ``ROI_SHIFT`` or ``CB_STYLE``, after its own reset, and when the
core asks for a reload. ``STATUS`` and the counters live in the core. An
APB access to them raises a snapshot request that carries the clear mask
of a ``STATUS`` write, and completes with wait states once the snapshot
has crossed back.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Signal
     - Direction
     - Crossing
   * - ``cfg_req``, ``snap_req``
     - ``pclk`` to ``clk``
     - two-flop synchronizer
   * - ``cfg_ack``, ``snap_ack``, ``reload_req``
     - ``clk`` to ``pclk``
     - two-flop synchronizer
   * - ``cfg_data``, ``snap_clear``
     - ``pclk`` to ``clk``
     - held data, stable while the request is up, no reset
   * - ``snap_data``
     - ``clk`` to ``pclk``
     - held data, stable while the acknowledge is up, loaded only for a
       request that rose after the core reset, no reset

The held data registers have no reset, in either direction, and only their
requests and acknowledges are reset. An asynchronous reset on the held
word would change it at any moment. For example, with ``s`` = 12 (1100)
held and the request already through its synchronizer, ``presetn`` could
fall at the very ``clk`` edge that captures the word, and the core could
take 1000, 0100 or a metastable value. After release the reset values are
loaded into the held register one cycle before the new request rises.

A core reset alone clears all core state and drops every ready. The core
holds ``reload_req`` high from the assertion on, and after the release it
takes no beat until a reload answer (``cfg_data`` bit 11 set) has arrived
whose request rose after the release. Both request synchronizers read 0
for two ``clk`` cycles after the release, whatever the APB side holds, so
the core trusts a request only once it has seen it low after they have
refilled (``cfg_req_fresh`` and ``snap_req_fresh``, cleared by the core
reset). A word whose request was already up at the release was loaded
before it, and may lack a write that completed during the reset. The core
acknowledges such a word, so that the handshake goes on, and copies it,
but it cannot end the reload, and nothing reads the copy while
``cfg_loaded`` is low. The APB side still sees ``reload_req`` and sends a
fresh answer with the registers as they are. The first word that the core
runs on therefore carries every write that completed before the release.
For example, with ``s`` = 7 taken and a 400 ns core reset, a write of 3 to
``ROI_SHIFT`` that completes during the reset is in the first tile after
it, and a ``CTRL`` write of 0 in the same place keeps both readies low.

The same rule holds the snapshot crossing. The core answers a snapshot
request only once it has seen it low after the release, so a request left
up across a short core reset is never answered. The APB side ends that
access with ``apb_pslverr`` when it sees ``reload_req``, or normally with
the snapshot taken before the reset if that acknowledge crossed first, and
``snap_data`` never changes while the APB side may sample it. While the
core is in reset, APB accesses to core registers end with
``apb_pslverr``. An APB reset alone returns the
registers to their reset values, holds ``apb_pready`` low, and sends the
reset values to the core after release, so ``ENABLE`` is 0 there from then
on. Blocks already admitted finish, and the tile in progress keeps its
captured shift and style. The interface document (section Resets) gives
the full table.

``clk`` reaches its flops and SRAMs through 109 clock gates
(``bpc_clock_gate``): a unit gate over the scaler and each lane, a gate in
front of each lane's block SRAM with the lane gate's enable, and 102 bank
gates over register banks of the lanes, the mask propagator, the scaler and
the merger (see `Clock gating`_ below). ``test_mode`` holds the four unit
gates and the three SRAM gates open. The bank gates take ``scan_en`` on
their test enable, so they are open in scan shift and follow their
functional enables in capture. ``pclk`` has no gate. The tree is balanced
through the gates, except that the five single-port SRAMs hang on its
upper trunk, ahead of their capture registers (`Macro clock skew`_). The
clock report of the release 1.2 run gives these figures for the extracted
layout at the slow corner, for registers (the SRAMs' shallow branches make
the two-level minimum):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Gates
     - Levels
     - Latency min / mean / max (ns)
     - Skew (ps)
   * - ``clk``
     - 13,456
     - 5,066
     - 106
     - 11 to 14
     - 2.186 / 2.348 / 2.457
     - 271
   * - ``pclk``
     - 87
     - 24
     - 0
     - 3
     - 0.513 / 0.522 / 0.530
     - 17

The gates lengthen the ``clk`` tree. In release 1.0 the same report gave
2,919 buffers, a latency of 1.869 to 2.017 ns and 148 ps of skew (release
run of commit 66072b7).

Clock gating
~~~~~~~~~~~~

A flop whose clock runs pays its clock pin's power in every cycle, whether
it loads or not. In release 1.0 that was most of the block's power: 64.3
mW of sequential internal power and 33.1 mW in the clock tree out of 113.3
mW on the workload, with 12,938 flops behind four gates that were open 96
to 99% of the time (run record "Power of release 1.0 by group, unit and
register"). Release 1.1 therefore gates the register banks that hold their
value in most cycles, with 102 more gates, every one instantiated in the
RTL through ``bpc_clock_gate``. Synthesis infers none.

Unit gates. The scaler and every lane sit behind their own clock gate. The
enable is formed in ungated logic as "holds work or is offered work".
Holds work is the unit's ``active`` flop. Offered work is a beat for the
scaler, and a claim, a load word or a dispatch for a lane. An enable from
held work alone would let an idle scaler accept a beat on a stopped clock.
``test_mode`` holds these four gates open.

Bank gates. A gate saves power only in the cycles in which it is closed,
so we gate by write address, not by array. For example, a lane's summary
bits and stripe rows (1,664 flops) are written a few bits a cycle, always
in the stripe that the scan is on. One gate over all of them would be open
in nearly every coding cycle, while one gate per stripe is open in about 7%
of them. The rules are:

* The enable is the OR of every load condition of the group, so the
  group's flops keep their own load enables and the function does not
  change.
* Enables come from position and state registers (a registered update's
  stripe, a write pointer, a pipeline valid), never from context
  formation or decision logic. A gate's clock pin is earlier than its flops
  by the subtree below it, so its enable has less time than a
  flop-to-flop path.
* A group of fewer than about 8 flops stays ungated, since its gate
  costs more than it saves.
* The test enable is ``scan_en``. The gates are open in shift and follow
  their enables in capture, where the enable logic is then tested.
* Resets are asynchronous, so a gated group still clears in reset.

The table lists every bank gate. The open share is the share of workload
cycles in which the gate is open, measured by ``scripts/load_share.py`` on
the RTL of commit baa61d0 (252,456 cycles). The saving assumes 6.39 uW for
a flop whose clock runs (release 1.0's sequential power and leaf buffer
power over its flops) and is an estimate, not a sign-off figure.

.. list-table::
   :header-rows: 1
   :widths: 24 30 28 9 9

   * - Gate (count)
     - Group, flops each
     - Enable
     - Open
     - Saving, mW
   * - ``u_summary.g_stripe[s].u_gate`` (8 a lane)
     - none, all and cleanup bits of stripe ``s`` with its own top and
       bottom rows, 224 (160 for stripes 0 and 7)
     - ``clear_summary``, ``reload_cleanup``, or the registered update
       in stripe ``s``
     - 6.2 to 7.9%
     - 29.7
   * - ``u_op_fifo.g_group[g].u_gate`` (4 a lane)
     - decision FIFO entries 4g to 4g+3, 36
     - staged ops that land in group ``g``, from ``write_ptr`` and the
       staged count
     - 18%
     - 2.3
   * - ``g_queue_slot[q].u_gate`` (6 a lane)
     - column queue slot ``q``, 42
     - the slot holds a column, or a fetched column may be written into it
     - 54%
     - 2.2
   * - ``u_output.u_fifo_gate`` (1 a lane)
     - output FIFO, 164
     - a push or a pop
     - 2.1%
     - 3.1
   * - ``u_output.u_header_gate`` (1 a lane)
     - header word, 41
     - header taken in
     - 0.01%
     - 0.8
   * - ``u_load_gate`` (1 a lane)
     - load word, address and SRAM write data, 137
     - ``ld_valid`` or its registered copy
     - 3.2%
     - 2.5
   * - ``u_desc_gate`` (1 a lane)
     - dispatch registers and both half descriptors, 70
     - ``dsp_valid`` or its registered copy
     - 0.02%
     - 1.3
   * - ``u_mask_prop.g_line[g].u_gate`` (4)
     - line bits of beats 4g to 4g+3, 32 (24 for the last)
     - a beat at those positions
     - 0.6%
     - 0.8
   * - ``u_mask_prop.u_sum1_gate``, ``u_row1_gate`` and the same for
       levels 2 and 3 (6)
     - column sums, and row and row-above buffers, of each level, 32 to
       256
     - the level's line end, and its odd row for the row buffers
     - 0.02 to 0.15%
     - 4.3
   * - ``u_mask_prop.g_sram[b].u_write_gate``, ``u_capture_gate`` (4)
     - write data and read capture of mask SRAM ``b``, 32
     - a write to, or a read returning from, SRAM ``b``
     - 0.2 to 0.4%
     - 0.8
   * - ``u_scaler.g_fifo[e].u_gate`` (2)
     - input FIFO entry ``e``, 32
     - ``coef_ready`` with the write pointer at ``e``
     - 9.7%
     - 0.4
   * - ``u_scaler.g_mask_slot[s].g_mask_row[r].u_gate`` (8)
     - mask row ``r`` of slot ``s``, 32
     - the mask read returning for that row
     - 0.08%
     - 1.6
   * - ``u_scaler.g_ld_row[r].u_gate`` (4)
     - row ``r`` of the load word, 16
     - the first stage's valid with row ``r``
     - 4.9%
     - 0.4
   * - ``u_merge.g_input[l].u_head_gate``, ``u_tail_gate`` (6)
     - head and tail word of lane ``l``, 41
     - grant or push into an empty head, push behind a full one
     - 2.1%, 0.01%
     - 1.6
   * - ``u_merge.u_skid_gate``, ``u_word_gate`` (2)
     - skid word and code-stream output word, 41
     - a word taken in, or the skid word or a new word moving out
     - 3.1%
     - 0.5

The lane gates sit behind their lane's gate and the scaler's behind the
scaler's, so two gates may stand between ``clk`` and a flop. Together the
bank gates are estimated to save 52 mW. The registers that the metal-only
respin names (``dsp_valid``, ``dsp_desc``, ``bg_msb``, ``bg_nonzero``, the
coder's row below and ``code_desc_style``) stay where they were, and the
spare flops stay on ungated leaves, because a flop that a change adds must
be clocked in every cycle in which it can change.

The largest register groups left ungated are the MQ coder's context states
(changed in 9% of cycles, but their write enable is the decision's
context), the coder's neighbour registers and the scan's in-flight bits
(changed in 59 and 74% of cycles), the SRAM read words (49%) and the
summary's stripe views. The views change in under 4% of cycles, but they
are reloaded from the stripe that the scan is on, so their enable would
take the scan's next-stripe decision. Groups of fewer than 8 flops, about
5 mW in release 1.0, stay ungated.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``pclk``
   * - ``func``
     - 0
     - 0
     - 6.667 ns
     - 25 ns
   * - ``scan_shift``
     - 1
     - 1
     - 40 ns
     - 40 ns
   * - ``scan_capture``
     - 1
     - free
     - 40 ns
     - 40 ns

Uncertainty is 250 ps for setup and 50 ps for hold on every clock in every
mode, with 5% OCV. Setup is timed at the slow corner (1.08 V, 125 C) and
hold at the slow and fast corners.

There are 8 scan chains. Chains 0 to 6 are on ``clk`` and balanced, chain
7 is on ``pclk``. They are stitched by location after the first global
placement, one clock domain a chain. A synchronizer's stages are stitched
one after the other, so its first stage feeds only its second stage in
every mode, and no chain ends on a first stage. Under ``test_mode`` the
resets bypass their synchronizers.

Timing budgets
--------------

The budgets below are for the 6.667 ns core clock at the slow corner, with
the derates late on the launching side and early on the capturing side.
The SRAMs set the tightest paths. Every SRAM input is driven from a
register, through at most the AND gate that the single-port wrappers put
on ``A_WEN`` and ``A_REN``, and every SRAM output goes straight into a
register placed at the macro's pins. The bus from the scaler to the lanes
and the bus from the lanes to the merger are registered at both ends, so
no path crosses the die in one cycle. The flop and SRAM figures used here
are listed under `Macro clock skew`_.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Path
     - Budget
     - Derivation
   * - register to register
     - 5.5 ns
     - 6.667 - 0.25 uncertainty - 0.37 setup - 0.46 clock to output
       (0.44 derated) - 0.10 clock OCV = 5.49 ns, or 5.2 ns before the
       late derate
   * - south inputs to their first register
     - 3.3 ns
     - 6.667 - 2.64 outside - 0.25 uncertainty = 3.78 ns, less about
       0.49 ns for setup and the early derate on the capturing clock
   * - ``cs_ready`` to its pin register
     - 2.9 ns
     - 6.667 - 3.0 - 0.25 = 3.42 ns, less the same 0.49 ns
   * - register to ``coef_ready`` and ``mask_ready``
     - 3.2 ns
     - 6.667 - 2.64 - 0.25 - 0.46 clock to output - 0.12 late derate on
       the launching clock
   * - register to the ``cs_*`` outputs
     - 2.8 ns
     - 6.667 - 3.0 - 0.25 - 0.46 - 0.12
   * - APB inputs and outputs
     - 12.75 ns
     - 25 - 12 - 0.25, before setup and derate
   * - 512 x 64 and 512 x 32 read data to register
     - 0.07 ns
     - 6.667 + 0.95 x 1.25 SRAM clock lead - 0.10 clock OCV - 6.73 x
       1.05 - 0.37 - 0.25, left for the wire
   * - 256 x 16 read data to register
     - 0.29 ns
     - 6.667 - 0.10 - 5.39 x 1.05 - 0.37 - 0.25, left for the wire
   * - single-port SRAM inputs
     - 3.4 to 4.5 ns
     - what is left after the SRAM clock lead, 2.9 ns at the top of its
       window, see `Macro clock skew`_
   * - crossings and asynchronous resets
     - 6.667 ns
     - bounded by a maximum delay of one core period, hold not timed

The DWT engine and the packetizer run on the same faster clock, so each
port keeps the share of the period that it had at 120 MHz. The south
ports get 2.64 ns of outside delay (3.3 ns of 8.333 ns) and the code
stream 3.0 ns (3.75 ns of 8.333 ns). The outside delays are taken at the
mean arrival of the clock at the port registers. The early and late
derates on a port register's clock are 5% of its latency of about 2.4 ns.
The clock OCV of 0.10 ns on a register-to-register path is 5% of the two
branches below the point where the launching and the capturing clock
part, about 1 ns each.

Macro clock skew
~~~~~~~~~~~~~~~~

A single-port SRAM delivers its read data 6.27 to 6.73 ns after its clock
at the slow corner. The data goes into a bare register, so there is no
logic to take off the path, and a two-cycle read would halve the lane's
fetch rate. At equal clock latency the 512 x 64 read misses 6.667 ns by
about 1.2 ns at the top of its table. We therefore clock the five
single-port macros (three lane SRAMs and two mask SRAMs) earlier than the
registers that capture their read data, by a fixed lead.

Each lane SRAM has its own clock gate, ``g_lane[N].u_sram_gate``, with the
same enable as the lane gate ``g_lane[N].u_gate``. The lane gate's clock
pin sits at about 1.0 ns and the gate adds up to 0.26 ns, so a lane SRAM
behind it could not be clocked before about 1.3 ns, while its capture
registers sit at about 2.4 ns. The clock tree stage hangs the SRAM gate on
the trunk ahead of the lane gate instead. The mask SRAMs' clock is
ungated and is taken straight from the trunk. For each macro the stage
tries the trunk nets nearest to the macro's clock pin, or to its gate's,
and keeps the first on which the macro leads the mean arrival of its
capture registers by the SRAM clock lead, from 0.15 ns below it to 0.5 ns
above it. The stage reads both arrivals as maximum arrivals, with the late
derate, and reports the lead that it reached. Only nets that drive buffers
and clock gates alone are candidates, so no flop shares a macro's early
branch. A flop there,
a spare flop included, would lose the lead from its hold margin, and a
metal-only change could not restore it. The three two-port state SRAMs
stay at equal latency.

Liberty figures. ``scripts/liberty_figures.py`` reads these figures from
the kit's Liberty files and prints both tables, with the fast-corner delay
of the clock tree's cells that the hold figures below use. The SRAM
figures span each whole table (clock transitions up to 0.595 ns, read
loads up to 0.064 pF). The flop and clock gate figures are taken at
transitions up to 0.1 ns and loads up to 0.0234 pF, which covers a clock
leaf and a register driving a few gates. For the two-port macro,
``ADDR`` and ``MEN`` cover both ports, ``DIN`` and ``WEN`` the write port
A, and ``REN`` and the read data the read port B. ``A_BM`` is tied high in
the single-port wrappers and is not timed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ns)
     - 512x64
     - 512x32
     - 256x16
   * - clock to read data, slow
     - 6.31 to 6.73
     - 6.27 to 6.69
     - 4.96 to 5.39
   * - clock to read data, fast
     - 2.32 to 2.48
     - 2.30 to 2.46
     - 1.82 to 1.98
   * - ``ADDR`` setup, slow
     - -1.27 to -0.07
     - -1.27 to -0.07
     - -1.27 to -0.07
   * - ``ADDR`` hold, fast
     - -0.01 to 0.64
     - -0.01 to 0.64
     - -0.01 to 0.64
   * - ``DIN`` setup, slow
     - -1.10 to -0.31
     - -0.96 to -0.22
     - -0.87 to -0.12
   * - ``DIN`` hold, fast
     - 0.07 to 0.48
     - 0.04 to 0.43
     - 0.00 to 0.39
   * - ``MEN`` setup, slow
     - -0.21 to 0.97
     - -0.21 to 0.97
     - -0.21 to 0.97
   * - ``MEN`` hold, fast
     - -0.14 to 0.48
     - -0.14 to 0.48
     - -0.14 to 0.48
   * - ``WEN`` setup, slow
     - -0.22 to 0.97
     - -0.22 to 0.97
     - -0.22 to 0.97
   * - ``WEN`` hold, fast
     - -0.14 to 0.48
     - -0.14 to 0.48
     - -0.14 to 0.48
   * - ``REN`` setup, slow
     - -0.61 to 0.65
     - -0.61 to 0.65
     - -0.61 to 0.65
   * - ``REN`` hold, fast
     - -0.12 to 0.49
     - -0.12 to 0.49
     - -0.12 to 0.49

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Cell
     - Figure
     - Slow (ns)
     - Fast (ns)
   * - ``sg13g2_sdfrbpq_1``
     - ``D`` setup at slow, hold at fast
     - 0.30 to 0.37
     - -0.12 to -0.08
   * -
     - ``CLK`` to ``Q``
     - 0.27 to 0.44
     - 0.12 to 0.20
   * - ``sg13g2_sdfrbpq_2``
     - ``D`` setup at slow, hold at fast
     - 0.30 to 0.37
     - -0.12 to -0.08
   * -
     - ``CLK`` to ``Q``
     - 0.31 to 0.43
     - 0.14 to 0.20
   * - ``sg13g2_slgcp_1``
     - ``CLK`` to ``GCLK``
     - 0.09 to 0.26
     - 0.04 to 0.12
   * -
     - ``GATE`` setup at slow, hold at fast
     - 0.10 to 0.22
     - -0.06 to -0.02

Address and data setup are negative because the macros latch them late,
which is also why their hold is large. The SRAM files are characterized
at the slow, typical and fast corners, so none of these figures rests on a
typical-only model.

Read. Let ``B`` be the macro's clock branch below the point where it parts
from the clock of its capture registers, and ``L`` the lead, so the
capture registers' branch is ``B + L``. With the read, the macro's branch
and the wire derated late and the capture branch derated early, setup
holds when

::

    T + 0.95 (B + L)  >=  1.05 (B + t_read + w) + s + u

    L  >=  (1.05 (t_read + w) + s + u + 0.10 B - T) / 0.95

with ``T`` = 6.667 ns, ``t_read`` the top of the macro's clock-to-data
range at slow, ``s`` = 0.37 ns for the capture flop's setup and
``u`` = 0.25 ns. We allow ``w`` = 0.05 ns for the wire from the macro pin
to its register at the pins (estimate). The macro's clock arrives at about
1.2 ns, of which the clock pin and the root buffer (about 0.2 ns) are
common to every sink, so ``B`` is at most about 1.0 ns (estimate).

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Macro
     - ``t_read``
     - Lead needed
   * - 512 x 64
     - 6.73 ns
     - (1.05 x 6.78 + 0.37 + 0.25 + 0.10 - 6.667) / 0.95 = 1.23 ns
   * - 512 x 32
     - 6.69 ns
     - (1.05 x 6.74 + 0.37 + 0.25 + 0.10 - 6.667) / 0.95 = 1.19 ns

One setting serves all five macros. Rounded up to 0.05 ns, the SRAM clock
lead is 1.25 ns (``sram_clock_lead`` in ``flow/settings.tcl``). The lead is
the difference of the two clock arrivals before derating. A report that
reads both arrivals with the late derate, as a maximum-arrival query does,
shows it 5% larger (1.31 ns for 1.25 ns).

We take the top of each table on purpose, because a longer lead only
costs input setup, of which there is plenty. A placed macro sees a clock
transition of about 0.1 ns and a read load under 0.01 pF, where the
512 x 64 reads in at most 6.48 ns and its read path has +0.28 ns. That
covers a lead landed 0.1 ns short and the spread of the capture registers
around their mean. A lead landed up to 0.5 ns long costs only input setup.
The clock tree stage keeps every single-port macro between 1.10 and
1.75 ns ahead of the mean of its capture registers, read with the late
derate (about 1.05 to 1.67 ns before derating). The upper trunk has few
nets, and the nearest one with a suitable arrival is often 400 to 800 um
from the macro, whose branch then costs 0.2 to 0.6 ns of wire and gate
delay. Sign-off's setup on the read paths is the final check.

Inputs. The registers that drive a macro's inputs have the same clock
latency as its capture registers, so every input path gives the lead
away. The wrapper's AND gate, any logic and the wire in front of an input
with setup ``s_in`` get

::

    d  <=  (T - 1.05 L - 0.10 B - s_in - u) / 1.05 - t_cq

with ``t_cq`` = 0.44 ns for the launching flop. The table takes the top of
each setup range, and for the data the 512 x 32's, which is the larger.
The last column is at the top of the lead's window.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Input
     - Setup at slow
     - ``d`` at L = 1.25 ns
     - ``d`` at L = 1.75 ns
   * - ``A_ADDR``
     - -0.07 ns
     - 4.39 ns
     - 3.89 ns
   * - ``A_DIN``
     - -0.22 ns
     - 4.54 ns
     - 4.04 ns
   * - ``A_MEN``, ``A_WEN``
     - 0.97 ns
     - 3.40 ns
     - 2.90 ns
   * - ``A_REN``
     - 0.65 ns
     - 3.71 ns
     - 3.21 ns

An input path is a register, at most the AND gate and the wire to the
macro's pins, so even the enables stay far inside their 2.9 ns.

The SRAM gate's enable loses the lead too. The gate's clock pin is at
about 0.95 ns (the macro's 1.2 ns less the gate's delay), and the
registers that form the enable are at about 2.4 ns. Below the root these
are branches of 0.75 and 2.2 ns, and with the gate's ``GATE`` setup of
0.22 ns the enable's OR gate and wire get (6.667 + 0.95 x 0.75 - 1.05 x
2.2 - 0.46 - 0.22 - 0.25) / 1.05 = 3.9 ns. That is about what the lane
gate beside it has.

Hold. Hold is checked at the fast corner with the derates the other way
round. The tree's buffers and gates there take 0.44 to 0.55 of their slow
delay, so the lead shrinks to between 0.44 x 1.05 = 0.46 ns and
0.55 x 1.75 = 0.96 ns, and ``B`` to at most 0.55 ns (estimates).

At the capture registers the macro's fastest read must outlast the lead:

::

    0.95 t_read,fast - 0.10 B - 1.05 L - h - 0.05  >=  0

The scan flop's hold ``h`` is negative at fast and is taken as 0. With the
512 x 32's 2.30 ns, and even with the lead and ``B`` kept at their slow
1.75 and 1.0 ns, the margin is 0.95 x 2.30 - 0.10 - 1.05 x 1.75 - 0.05 =
+0.20 ns. With the lead at 0.96 ns it is about +1.1 ns. At the slow corner
the read's 6.27 ns leaves about 4 ns.

At the macro inputs the launching register is clocked the lead after the
macro, which adds the lead to the input's hold margin:

::

    0.95 (L + t_cq,fast) - 0.10 B - h_in - 0.05  >=  0

With the smallest lead (0.46 ns), ``t_cq,fast`` = 0.12 ns and ``B`` =
0.55 ns, the left side comes to 0.45 ns before ``h_in``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Input
     - Hold at fast, top of table
     - Margin from the lead alone
   * - ``A_ADDR``
     - 0.64 ns
     - -0.19 ns
   * - ``A_DIN``
     - 0.48 ns
     - -0.03 ns
   * - ``A_MEN``, ``A_WEN``, ``A_REN``
     - 0.48 to 0.49 ns
     - -0.04 to -0.03 ns

At equal latency the address would be 0.63 ns short, so the lead pays for
most of the macros' large input hold. At the slow corner the address and
data hold reach 1.38 and 1.22 ns against a lead of at least 1.05 ns,
which leaves them 0.33 and 0.17 ns short. The hold repair adds the rest
on the input paths, which have over 3 ns of setup to spare. With
transitions up to 0.12 ns at the macro pins, the hold falls to 0.42 ns at
fast and 1.08 ns at slow, and the lead alone covers every input but the
address at slow.

Two-port macros. The 256 x 16 state SRAMs read in 4.96 to 5.39 ns and need
no skew. With their clock and capture branches at equal latency (``B`` on
both sides) the read leaves 6.667 - 0.10 - 1.05 x 5.39 - 0.37 - 0.25 =
0.29 ns for the wire, so their capture registers are placed at their pins
too. Their inputs keep the full period, and the hold repair meets their
input hold (up to 0.64 ns at fast) as it did at 120 MHz.

The latencies (1.2 ns at a macro, 2.4 ns at the registers, 0.2 ns at the
root) are estimates from the clock trees built so far. Sign-off's timing
on the extracted layout replaces every figure derived from them.

Before the RTL is frozen, placed timing at the slow corner with scan flops,
clock gates, OCV and uncertainty must be within 5% of the period, that is
a setup WNS no worse than -0.33 ns in ``func``.

Floorplan
---------

Outline and area
~~~~~~~~~~~~~~~~

The outline is a 3:1 rectangle between the DWT engine (south) and the
packetizer (north). The core area is (standard-cell area + macro area) /
0.52, measured on the scan-inserted netlist before the clock tree. The die
follows from the core area ``A`` and a 15 um margin. With height ``H`` and
width ``3H``, (3H - 30)(H - 30) = ``A``, so H = 20 + sqrt(100 + A / 3) in um.

The outline was set by this formula from the synthesis of the frozen RTL
(commit 7028683, 80,211 cells with 12,938 flops) and is frozen with it. As
scan flops the flops take 1.405 mm2, so the core is (1.405 + 0.782) / 0.52
= 4.21 mm2.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Item
     - Frozen design
   * - lane SRAMs, 3 x 784.48 x 191.34 um
     - 0.450 mm2
   * - mask SRAMs, 2 x 416.64 x 191.34 um
     - 0.159 mm2
   * - state SRAMs, 3 x 419.95 x 136.97 um
     - 0.173 mm2
   * - macros in all
     - 0.782 mm2
   * - standard cells with the 12,938 flops as scan flops
     - 1.405 mm2
   * - core
     - 3,586.56 x 1,175.58 um (311 rows), 4.216 mm2
   * - die
     - 3,617.28 x 1,205.82 um, 4.362 mm2

Sign-off measures the sizes below on the final base. Logic cells leave
out buffers and ties, and placed cells include the clock tree, repair
buffers and spares. Utilization is taken after the clock tree, repair and
spares. The outline of ``mortirolo_bpc`` is the same in every release.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Release 1.0 run (commit 66072b7)
     - Release 1.1 run (commit d4bbcd1)
     - Release 1.2 run (commit a59a1b3)
   * - cells at synthesis
     - 80,117
     - 79,674
     - 80,042
   * - logic cells
     - 75,144
     - 74,477
     - 75,395
   * - flops
     - 12,938
     - 12,938
     - 12,938
   * - clock gates
     - 4
     - 106
     - 109
   * - placed cells
     - 96,317
     - 97,934
     - 99,584
   * - cell area
     - 1.586 mm2
     - 1.605 mm2
     - 1.618 mm2
   * - utilization
     - 56.2%
     - 56.6%
     - 56.9%

The synthesis at the RTL freeze had 80,211 cells. The plan's
estimate before any synthesis was 32,000 cells (6,000 flops), a core of
2.73 mm2 and a die of 2,925 x 975 um. Each lane came out at about 23,500
cells, three times the planned lane, because the per-column summary bits
and the stripe-row arrays with their read selects take about half of it.
The cells of each unit at the freeze synthesis are below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - each lane (3)
     - 23,409 to 23,551
     - 3,585
     - 347,385 to 348,278
   * - mask propagator
     - 5,009
     - 1,071
     - 85,706
   * - scaler
     - 2,648
     - 592
     - 46,745
   * - merger
     - 1,502
     - 354
     - 27,290
   * - register file and core registers
     - 544
     - 162
     - 11,499
   * - total
     - 80,211
     - 12,938
     - 1,215,614

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 7028683, with the outline above. A later RTL
change needs a reason from a sign-off report, a review finding or a failing
test, and the respin's changes stay patches in ``eco/``.

Macro placement
~~~~~~~~~~~~~~~

The macros are placed from the data flow. Coefficients and mask enter at
the south, the lanes' words leave at the north, and each lane's context
unit sits between its two memories.

::

    north  cs_* pins in the channel between lane 0 and lane 1
      +--------------------------------------------------------------------------------+
      | [ lane 0  512x64  R0 ]  ch  [ lane 1  512x64  R0 ]  ch  [ lane 2  512x64  R0 ] |
      |    lane 0 logic        merge      lane 1 logic              lane 2 logic       |
    W |   [ lane 0 2P  MX ]             [ lane 1 2P  MX ]           [ lane 2 2P  MX ]  |
      |  regs  [ mask 0 MX ]      mask prop, scaler       [ mask 1 MX ]                |
      +--------------------------------------------------------------------------------+
    south  coef_* and mask_* pins in the middle third

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 50

   * - Macros
     - Orientation
     - Pins face
     - Place
   * - lane SRAMs
     - R0
     - south
     - a strip along the north edge, one above each lane's logic
   * - state SRAMs
     - MX
     - north
     - below each lane's logic
   * - mask SRAMs
     - MX
     - north
     - at the south edge, either side of the port field, facing the
       propagator and the scaler

The three lane SRAMs take 2,353 um of the 2,895 um core width, which leaves
about 540 um for the two channels between them and the two ends. The
tallest stack (a lane SRAM, a state SRAM and a mask SRAM in one column,
each with its halos) takes about 580 um of the 945 um core height.

Channels and halos
~~~~~~~~~~~~~~~~~~

Over every SRAM, Metal1 to Metal4 are blocked and only Metal5
(horizontal) crosses. Every north-south route, the coefficient bus to the
lanes and the mask reads included, therefore goes through the channels.
Channels are at least 60 um wide and keep standard-cell rows for
repeaters. A partial placement blockage at their mouths keeps logic from
filling them. Halos are 10 um.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 30

   * - Edge
     - Ports
     - Pins
     - Position
   * - south
     - ``coef_*``, ``mask_*``
     - 35
     - middle third of the edge
   * - north
     - ``cs_*``
     - 43
     - in the channel between lane 0 and lane 1
   * - west
     - ``apb_*``, ``clk``, ``rst_n``, ``pclk``, ``presetn``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 103
     - next to the register file
   * - top
     - ``VDD``, ``VSS``
     -
     - TopMetal1 straps

Signal pins are on Metal2 and Metal3. The 43 north pins need about 43 um
of the 60 um channel at a 1 um spacing.

Power grid
----------

The grid uses Metal1 rails along the rows, Metal4 vertical straps under
the TopMetal1 straps, Metal5 horizontal straps over the whole core, and
TopMetal1 vertical straps that are the block's supply pins. The Metal5
straps run over the SRAMs too and reach their Metal4 supply pins
(``VDD!``, ``VDDARRAY!`` and ``VSS!``). TopMetal2 belongs to the chip.
Signals use Metal1 to Metal5.

The Metal4 straps are outside the plan's layers, which give the grid
Metal5 and TopMetal1 alone. The rails and the Metal5 straps both run
horizontally, so the grid builder has no crossing at which to join them,
and a grid without Metal4 left 93 rail pieces unjoined (run record "Power
grid: rails not joined to the straps"). The straps are 2.2 um wide, one
under each TopMetal1 strap, 37.8 um apart with the nets alternating, over
the whole core height outside the SRAMs. They block 570 of the 7,535
vertical Metal4 tracks (7.6%) in the released outline and 494 of 6,827
(7.2%) in the compact derivative, the channels between the SRAM strips
included (``scripts/metal4_share.py`` on the final DEFs of the run record
"Release 1.5: core reset repair"). The IR drop figures below rest on this
grid. A grid that joins the rails to Metal5 and TopMetal1 by via stacks
alone was not built.

Static IR drop must stay within 3% on each rail, which is 36 mV at the
typical 1.2 V supply, from the chip's pads to every cell. The drops of the
chip and of the block add, so the 3% is split between them. The block
keeps 0.25% (3 mV) from its feed points to any cell, and the chip 2.75%
(33 mV) from its pads to the feed points. The feed points are where the
chip's assumed TopMetal2 straps meet the block's TopMetal1 straps, as
given in the integration notes (section Power feed), which state the same
split. Release 1.5 measured 0.087% (1.04 mV) in the released outline and
0.105% (1.26 mV) in the compact derivative.
Sign-off holds ``ir_drop_pct`` to at most 0.25 on every level, as a goal.

Spare cells
-----------

Every placed cell must lie within 60 um of a spare cluster, and the spares
make up 3% of the standard-cell instances. We set the lattice from the
distance first. On a hexagonal lattice of pitch ``d`` the farthest point
from any site is ``d / sqrt(3)``, so ``d`` = 100 um gives 57.7 um and
leaves a little room for the cluster's own width. Each site serves
sqrt(3) / 2 x 100^2 = 8,660 um2. The core less the macros and their halos
is about 1.8 mm2 of logic area and channels, which takes about 210 sites.
A square lattice would need an 84.9 um pitch and about 250 sites.

The share is counted against the placed design, which has 91,880 standard
cells without fill (floorplan check in the release 1.1 run, commit
d4bbcd1), so about 2,756 spares are needed. The distance rule alone would
take about 210 sites, so the share decides: the lattice pitch is 92 um
(covering radius 53 um) and rows that it leaves uncovered get sites of
their own. The base has 2,834 spares (3.08%) in 594 clusters, with the
farthest cell 53.1 um from a cluster (same check). Release 1.0 had 2,850
spares (3.08%) in 594 clusters and its farthest cell at 53.3 um (release
run of commit 66072b7). A cluster holds four or five cells, for example
``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21o_1``,
``sg13g2_mux2_1`` and a scan flop with reset (``sg13g2_sdfrbpq_1``).
Clusters are placed and fixed before global placement. Spare inputs are
tied. A spare flop's data, scan, scan-enable and reset pins are tied
inactive, and spares are in no scan chain. Its clock pin is connected in
the base to the nearest ungated leaf of the clock that its region uses
(``pclk`` beside the register file, ``clk`` elsewhere) and counted within
that leaf's fanout of 8. The clock tree is frozen for the respin, so this
is the only way a new flop can get a clock without breaking the fanout
limit.

Metal-only respin
-----------------

The base revision ships to the first flight lot and the respin to later
lots. The respin changes Metal1 and up and their vias only. No cell is
added or moved, every gate and flop comes from a spare cluster, and each
change is at most 30 gates. Both changes are patches on the frozen RTL,
implemented with spares on the routed base database, proven equal to the
patched RTL, and signed off with the base's placement, base layers and
clock tree frozen. The layers below Metal1 are checked against the base by
GDS XOR.

1. Vertically causal context. With style bit 3 set, each lane treats the
   row below as insignificant for the bottom row of every stripe, in every
   context and in the run-length test. The change ANDs ``below_sig`` and
   ``below_sign`` with the inverse of style bit 3 from the descriptor. In
   the respin, bit 3 takes effect and is no longer reserved.
2. Shift underrun. A sticky status bit, set when a background
   coefficient's magnitude reaches 2^s and cleared by writing 1. Because
   ``bg_msb`` and ``bg_nonzero`` are kept as registers, the test is
   ``bg_nonzero`` and ``bg_msb >= s``, a 4-bit compare against the tile's
   shift. The flag is set when the block is dispatched, from that block's
   ``bg_msb`` and ``bg_nonzero``. We place it at ``STATUS`` bit 3, which
   reads 0 in the base.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Change
     - Named points kept in the base
     - Cost
   * - 1
     - ``below_sig`` and ``below_sign`` in each lane, style bit 3 in every
       descriptor copy of each lane (registers named ``*desc*style*``)
     - one AND gate per bit of ``below_sig`` and ``below_sign`` a lane,
       and an inverter a lane
   * - 2
     - ``bg_msb`` (4 bits) and ``bg_nonzero`` in the scaler
     - about 15 gates (compare, set and clear, snapshot and clear-mask
       bits, read-back gate) and three spare flops, two on ``clk`` near
       the core registers and one on ``pclk`` beside the register file

Every new flop must be stitched into a scan chain of its own clock domain
in metal, because the chip's test needs full scan in both revisions. The
respin therefore splices a used spare flop into the nearest chain of its
domain and connects its scan-enable pin to ``scan_en``, which needs wires
only. The respin's scan-shift simulation uses the new chain order.

A trial of both changes runs on the first routed database, so that the
spare clusters, the named nets and the clock leaves are proven before the
RTL is frozen.

Compact derivative
------------------

A later chip has less room for the block, so release 1.3 adds a
derivative, ``mortirolo_bpc_compact``, with its metal-only respin
``mortirolo_bpc_compact_respin``. It has the same RTL, function, testbench,
clocks, port budgets and targets as ``mortirolo_bpc``, and only its outline
differs: a 3:1 die of at most 3,600,000 um2, with a width-to-height ratio
of 2.97 to 3.03. ``mortirolo_bpc`` and its respin stay exactly as released
in 1.2 and are built and signed off beside the derivative. The same flow
builds the derivative with ``make LEVEL=mortirolo_bpc_compact`` into
``build/compact/``. In ``flow/settings.tcl`` each stage sets the released
values first and then, for this level alone, the few that the outline
changes. This section derives them.

Outline
~~~~~~~

The die-area limit sets the outline, and the margins stay those of
``mortirolo_bpc``: 15.36 um in x (32 tracks of 0.48 um) and 15.12 um in y
(four rows of 3.78 um). A 3:1 die of 3,600,000 um2 is at most
sqrt(3,600,000 / 3) = 1,095.4 um high, which leaves 1,095.4 - 30.24 =
1,065.2 um, or 281.8 rows, for the core. The derivative has 281 rows, so the die is
281 x 3.78 + 30.24 = 1,092.42 um high. Its width is three times that,
3,277.26 um, rounded to the track pitch.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``mortirolo_bpc``
     - ``mortirolo_bpc_compact``
   * - rows
     - 311
     - 281
   * - core
     - 3,586.56 x 1,175.58 um
     - 3,246.72 x 1,062.18 um
   * - die
     - 3,617.28 x 1,205.82 um
     - 3,277.44 x 1,092.42 um
   * - die area
     - 4,361,789 um2
     - 3,580,341 um2
   * - width over height
     - 3.000
     - 3.000
   * - utilization at floorplan
     - 51.9%
     - 63.5%

With 282 rows the die would be 3,288.48 x 1,096.20 um, or 3,604,832 um2,
over the limit. The floorplan script's utilization rule at 0.635 gives
exactly the 281-row die, and the level's settings also fix that die, so a
later netlist cannot move it.

The utilization at floorplan is the scan-inserted netlist's standard cells
(1,407,820 um2) and macros (782,309 um2) over the core: 2,190,129 /
(3,246.72 x 1,062.18) = 63.5%, against 51.9% for ``mortirolo_bpc``. The
floorplan check holds each outline to its own figure within one point,
52% for ``mortirolo_bpc`` and 63.5% for the derivative.

Macro positions
~~~~~~~~~~~~~~~

The floorplan script places the macros by the rules of `Macro placement`_,
with the die taken from the level's settings. The lane SRAMs form the
north strip in R0 with equal gaps, so each channel is (3,246.72 - 3 x
784.48) / 4 = 223.3 um wide (308.3 um in ``mortirolo_bpc``). Each state
SRAM sits in its lane's column with 230 um of lane logic between it and
the lane SRAM's keep-out, and the mask SRAMs flank the middle third of the
south edge. The mask SRAMs' keep-outs end at y = 216.5 um and the state
SRAMs' keep-outs begin at y = 496.5 um, which leaves a band of 280 um of
rows (393 um in ``mortirolo_bpc``). The coefficient bus and the mask reads
cross that band to every lane, so the routing was expected to be tightest
there. In the first runs the gcell edges over capacity lay instead in the
lanes' scan units, west of lane 0's state SRAM and between lanes 1 and 2
(run record "Compact derivative, first run").

Placement density
~~~~~~~~~~~~~~~~~

At global placement the free row area is what lies outside the macro
keep-outs, the soft blockages of the lane channels and the fixed spares.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``mortirolo_bpc``
     - ``mortirolo_bpc_compact``
   * - free row area
     - 3,153,048 um2
     - 2,408,709 um2
   * - movable cells, 1,365,514 um2
     - 43.3%
     - 56.7%
   * - the same with the scan cones' padding (1,386,811 um2)
     - no padding
     - 57.6%
   * - after the timing-driven inflation (the placer's minimum feasible density)
     - 45.9%
     - 60.8%

The released target density of 0.55 is below the derivative's minimum
feasible density of about 60%, so global placement would stop at its first
step. The target must lie above that minimum and leave room for the
inflation to grow at later timing-driven steps, so the derivative's
``place_density`` is 0.64, about four points above the minimum. A target
of 0.62 was tried and dropped: it spread the lanes so far that lane 2's
SRAM found no trunk net for its lead (run record "Compact derivative,
first run").

The lanes' scan units pack the column search over a stripe (from the
summary's scan registers to ``u_scan`` and the lane's ``mem_addr``) at
110 to 160 signal pins in a 20 um bin, against a mean of 53, and the
global route overflowed there. In the derivative alone, every cell in the
fan-in cones of the ``u_scan`` registers (6,082 cells) gets one site of
placement padding on each side before global placement
(``cone_padding_patterns``, ``cone_padding_sites``), which took the
tightest area of the global route from 113% to 101% of what detailed
routing can fill.

Pin positions
~~~~~~~~~~~~~

The pins keep their edges, layers and order along each edge.
``scripts/compact_pins.py`` computes their positions once from the
released table and the derivative's floorplan and writes
``flow/compact_pins.tcl``, which is then frozen for the respin, as the
released table is.

- South (35 pins): the group keeps its spacing, and its centre is scaled
  with the die width, so it stays in the middle third.
- North (43 pins): the group keeps its spacing and is centred in the
  channel between lane 0 and lane 1, where the merger sits.
- West (103 pins): each position is scaled with the die height and put on
  a Metal3 track, at least two tracks from its neighbour.

Grid and feed points
~~~~~~~~~~~~~~~~~~~~

The grid keeps its layers, widths and pitches, and only the TopMetal1
straps are laid out again. The 86 straps alternate between ``VSS`` and
``VDD`` at half the 75.6 um pitch, so they span 85 x 37.8 = 3,213 um of the
3,246.72 um core. An offset of 16.8 um (``strap_tm1_offset``, 18.9 um in
``mortirolo_bpc``) leaves 16.8 um at the west end and 16.9 um at the east
end, and the last strap of each net lies within one pitch of the east
core edge (``VDD`` 16.9 um and ``VSS`` 54.7 um from it).

``scripts/feed_points.py`` takes the feed points from the final DEF with
the same assumed chip TopMetal2 pitch of 200 um, starting 100 um above the
strap ends. The straps are about 113 um shorter than the released ones,
so there are five feed rows (six in ``mortirolo_bpc``) and 215 points a
net, against 282 for ``VDD`` and 288 for ``VSS``. Each point then carries
about 30% more current. Each outline's feed points stand in its own
sign-off power file (``signoff/NAME.power.toml``), generated by the script.
The derivative is held to the same block share of the IR drop, 0.25%, as
``mortirolo_bpc`` (`Power grid`_).

Early clock branches
~~~~~~~~~~~~~~~~~~~~

The single-port SRAMs keep their lead of 1.25 ns over their capture
registers, in the window of 1.10 to 1.75 ns (`Macro clock skew`_), and the
two-port SRAMs none. In the derivative each early branch is buffered, so
that no clock net from a driver to an SRAM's clock pin or to a lane SRAM
gate is longer than 400 um (``early_branch_max``, unbounded in
``mortirolo_bpc``). The clock report lists every early branch with the
length of each net and fails when one is above the level's bound. A
buffer adds delay, so a macro near the low end of the window may have to
take an earlier trunk net. No flop goes on an early branch, buffered or
not.

The buffers (``sg13g2_buf_16``) stand at equal steps, at most 92% of the
bound, along the shortest path from the trunk net's pin to the SRAM pin
that keeps out of every macro's keep-out, since the router takes a net
round a macro's blockage: two branches laid on straight lines across a
state SRAM were routed at 533 and 798 um. The clock tree stage keeps each
lead 0.05 ns inside the window where a trunk net allows it
(``sram_lead_margin``), because routing moves it by a few tens of ps.

Spares
~~~~~~

The spare lattice keeps its pitch of 92 um, its share of 3% and its reach
of 60 um. A cluster of six cells with its tie cell is 47.5 um wide, and in
the derivative's fuller floorplan clusters beside a macro's keep-out were
pushed up to 12 um off their lattice sites (the end of a cut row, or
sites moved off one macro 46 um apart in one row), which left a register
70.5 um from every cluster. For the derivative alone the spare stage moves
each site to the centre that its 48 um cluster will take before it looks
for gaps (``spare_site_in_row``, ``spare_cluster_width``).

Respin reserve
~~~~~~~~~~~~~~

The respin is applied to the derivative's base by the same scripts and
rules as to ``mortirolo_bpc``. The reserve on the paths that change 1
taps is derived again, because the fuller rows make a spare multiplexer
about 25 um from its nets likely:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - change 1's multiplexer at about 25 um (0.85 ns at 23 um in release
       1.1)
     - 0.85
   * - sign-off's extraction against the layout's (release 1.1 respin)
     - 0.19
   * - margin that the trial must show
     - 0.20
   * - sum, 1.24 ns, rounded up to 0.05 ns
     - 1.25

That is ``respin_reserve`` for the derivative, and ``mortirolo_bpc`` keeps
its 1.0 ns. A path that just met 1.0 ns would sign off at 1.0 - 0.85 -
0.19 = -0.04 ns. The trial of both changes runs on the database that is
to be frozen, is timed by sign-off's extraction, and must show +0.2 ns or
more before that base is frozen.

Second metal-only respin: lane isolation
----------------------------------------

A lane whose block SRAM or state SRAM fails in orbit would corrupt every
block that the scaler gives it, and neither revision can keep blocks away
from a lane. Later flight lots therefore get a second metal-only respin of
the flight part, the level ``mortirolo_bpc_respin2``. It keeps changes 1
and 2 and adds change 3, lane isolation. It is built on the routed
database of ``mortirolo_bpc_respin`` by the first respin's rules: Metal1
and up and their vias only, the layers below Metal1 equal to those of
``mortirolo_bpc`` by GDS XOR, no cell added or moved, every gate and flop
from a spare that changes 1 and 2 left free, the clock tree frozen, each
new flop on the nearest existing leaf of its domain and stitched into a
chain in metal, at most 30 cells for the change (flops and repeaters
included), and the change proven equal to its patched RTL. The four
released levels stay exactly as built in release 1.3.

Function
~~~~~~~~

``CTRL`` bits 2:1 are the field ``LANE_OFF``, read-write, reset 0. With 0
all three lanes are in service. The values 1, 2 and 3 take lane 0, 1 and 2
out of service. At most one lane can be out, so the scaler always has a
lane to give a block to, and the field never stalls the block. In the base
and the first respin the two bits read 0 and ignore writes.

The field travels with the rest of the configuration. ``CTRL`` lives on
``pclk``. The held word ``cfg_data`` carries ``LANE_OFF`` in bits 13:12
and is loaded at ``cfg_start``, it crosses by the existing four-phase
handshake, and the core copy is loaded at ``cfg_take`` on the ungated
``clk``. The core copy ``cfg_lane_out[2:0]`` holds the field decoded, one
bit a lane, set for the lane that is out. The scaler then admits no
further block to that lane. The admission that is decided in the cycle in which the
core copy loads still sees the old setting, and every later admission sees
the new one. A block already admitted to the lane, and every block that it
holds, is finished and sent as usual. The code stream carries the same
words for every block as with all lanes in service, in an order that may
differ, since the order between blocks is already free.

The scaler runs behind its own clock gate, and its ``half_free_seen``
register is refreshed only while that gate is open. The gating therefore
acts after that register, on each lane's two free flags as the lane choice
and the none-free term read them, from the core copy on the ungated clock.
Gating the register's input instead would let the first block after an
idle period go to the lane that is out, because an idle scaler keeps the
free flags that it saw last (review finding B1).

Resets. On ``rst_n`` alone the core copy clears (every lane in service)
with the rest of the core configuration, and the core takes no beat until the configuration word
sent in answer to its reload has arrived. That word carries ``LANE_OFF``,
so the lane is still out for the first block after the reset. On
``presetn`` alone ``CTRL`` returns to 0, the reset values are sent to the
core after release, and the lane returns to service from the admission
after the core copy loads them.

Rate. The MQ coders set the rate, so two lanes do the work of three at 1.5
times the three-lane rate, scaling with the decisions per coefficient. By
the tile budget above, two lanes need (229,376 + 4,096) / 32,768 = 7.125
cycles a coefficient before the fixed costs, and at most 7.5 for a design
at the 5-cycle limit at 14 decisions a coefficient (review finding B2).
The rate is measured over a whole stream, from its first beat to its last
word. A single tile's interval is no measure with two lanes, because it
moves with the order in which the two lanes finish the blocks that they
hold at the tile's start: on the workload's tiles it ranges from 1.41 to
1.58 times the three-lane interval. The bench streams the same three tiles
with three lanes and then with one lane out and requires the two-lane
stream to take at most 1.5 times as long. The instrument lowers its
coefficient rate by that factor while a lane is out.

Implementation
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Part
     - Cells
     - Where
   * - ``ctrl_lane_off[1:0]`` with their load multiplexers
     - 2 flops, 2 MUX2
     - ``pclk`` spares beside the register file
   * - read-back into ``prdata[2:1]``, with the ``CTRL`` access decode
     - 1 MUX2, 2 A21O
     - beside the register file
   * - ``cfg_data[13:12]`` with their load multiplexers
     - 2 flops, 2 MUX2
     - ``pclk`` spares beside the register file
   * - one inverting repeater on each long net (``cfg_data[12]``,
       ``cfg_data[13]``, ``cfg_take``)
     - 3 NAND2
     - spare clusters half way along each net
   * - decode of the lane that is out, from the inverted bits
     - 2 MUX2, 1 NOR2
     - beside the core copy
   * - core copy ``cfg_lane_out[2:0]`` with its load multiplexers
     - 3 flops, 3 MUX2
     - ungated ``clk`` spares beside the scaler's free flags
   * - gating of each lane's two free flags at the output of
       ``half_free_seen``
     - 6 MUX2
     - beside the scaler's free flags
   * - total
     - 29
     - at most 30

The register file sits at the west edge, the core registers about 0.45 mm
east of it and the scaler's free flags about 1.45 mm east of it, measured
between the placed registers of the base. The admission paths from
``half_free_seen`` through the lane choice to the scaler's registers keep
+1.60 ns in the base, by the layout's extraction, and the change must fit
its gating into that. In a first trial the core copy held the two encoded
bits beside the core registers and was decoded at the scaler, as the plan
had it. The wire of about 1.3 mm, its repeater and the decode then lay on
the admission path, which missed by 1.44 ns. The core copy therefore sits
beside the scaler and holds the field decoded, so that each gating
multiplexer takes its select straight from a register and the admission
paths lose only the multiplexer and its wire. The long wires lie on paths
that have room: ``cfg_data`` to the core copy is a crossing under the
bound of one core period, and ``cfg_take`` to the core copy's load
multiplexers is a single-cycle path with no logic but the multiplexer.
A spare's output can't drive 1.3 mm within its slew and capacitance
limits, so each of the three long nets takes an inverting repeater half
way, and the decode and the load multiplexers take the inverted values.
The decoded copy costs one flop and one multiplexer more than the encoded
one, and the change stays within 30 cells.

The gating multiplexers take each free flag's loads, so every reader of
the flags sees the gated value. The ``CTRL`` read-back needs a multiplexer
of its own for the access decode, because the base has no net that
decodes a ``CTRL`` access without ``pwrite``, and the net that marks the
start of an access is at the fanout limit, so its complement selects.

The four ``pclk`` flops join chain 7, which grows by four (review finding
B3). Each of the three ``clk`` flops joins the chain of the nearest
``clk`` flop, ahead of it. The scan
shift simulation takes the order of the second respin's netlist.

Timing. The paths from the core copy through the gating to the scaler's
admission registers, and from ``cfg_take`` through its repeater to the
core copy, are single-cycle ``clk`` paths at 6.667 ns, timed by sign-off's
extraction at the slow corner with OCV. ``cfg_data`` through its repeater
and the decode to the core copy is a crossing under the existing bound of
one core period. Slew, capacitance and fanout hold on every new net,
and a clock leaf that takes a new flop keeps its fanout limit of 8, which
holds because the spare flops sit on their leaves in the base. Hold is
checked at the fast corner with the frozen tree.

Verification. The respin's testbench patch adds the lane isolation cases,
and an assertion in the patched scaler checks every admission against the
core copy of the same cycle: no block is admitted to the lane that is out.
A block's claim appears a cycle after its admission, so in terms of the
claims the check holds from the second cycle after the core copy loads.
Two assertions in the patched core registers hold the copy itself: it is
clear in the core reset, and after each load it is the decode of the field
taken. Which lane is out can't be seen at the ports, so a decode that took
out the wrong lane, or a copy that kept its value through a reset, would
otherwise pass every port check.


Decisions after review
----------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Decision
     - Reason
   * - ``s`` and the style captured per tile, not per block
     - JPEG 2000 signals one shift and one style per tile-component
   * - the mask must arrive one line ahead of the coefficients
     - a level-1 high-pass row needs one more pixel line of mask than of
       coefficients, so a coupled source could deadlock
   * - a third summary bit per column for cleanup
     - mixed columns with nothing left for cleanup would use up the fixed
       cost budget
   * - held crossing data without reset
     - a reset of one domain could change the word while the other domain
       captures it
   * - no soft-flush bit
     - a core reset does the same, and the APB registers are reloaded
   * - new respin flops stitched into scan chains
     - every flop that a respin adds must join a scan chain in metal, and
       the spares are in no chain in the base
   * - pass length ``T_p = N_p + 4``, not ``N_p + 3``
     - the model's truncated decodes lost a decision in 2 of 9,765 passes
       with three bytes, because the coder can hold 26 bits beyond ``B``
   * - coefficient-serial context unit
     - a whole column a cycle chains four significance updates in one
       stage, and the serial unit already reaches about 1.05 cycles a
       decision
   * - three lanes with about 23,000 cells each
     - the summary bits and the stripe-row arrays of each lane take about
       half of its cells, so the block is about 2.4 times the planned
       32,000 cells; two lanes would come nearer the planned size but miss
       the throughput target
