Mortirolo-BPC design review
===========================

The plan was reviewed before any design work by reviewers who had no part
in it and worked from the requirements and the plan alone. Each finding
comes with a case that fails. A second review read the same plan against
the requirements without running anything. Each later release that
changed the architecture was reviewed the same way, by a reviewer who read
the requirements, the plan's section for that release and the figures of
the release before: release 1.1 (power recovery), release 1.2 (the
150 MHz speed grade, with the budgets recomputed at 6.667 ns) and release
1.3 (the compact derivative, with its sizes, fills and budgets recomputed
for the smaller outline) and release 1.4 (the second metal-only respin,
worked through idle periods, resets, the 30-cell budget, the chains and
the two-lane rate). The findings of releases 1.2 to 1.4 stand in tables of
their own at the end. The fixes are part of the specification.
A finding counts as closed only when the run in the last column has
passed.

Bench runs are named by their ``+test`` name (workload, stalls, resets,
config, framing, dwt_order, deep_flat, r2, idle, random), as listed in the
testbench's README.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 23 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Run and passed
   * - R1
     - A 32 x 32 block with -8, +8, +8, +8 in column 0 of stripe 0 and +4
       at row 0 of column 1. After the top plane, column 0 is all
       significant and SP skips it, so the sign of (0, 1) is coded without
       its negative left neighbour and the decoder rebuilds -4.
     - serious
     - A column with nothing to code is still read, without decisions,
       when a horizontal neighbour is visited. The register array holds
       significance and sign of the top and bottom row of every stripe.
     - stalls, config, resets and idle (case mixed holds this block),
       and every run, which checks every block against the model
     - passed, sign-off bench
   * - R2
     - The state SRAM's tag repeats. After a reset one word in 64 matches
       by chance, and a block can read the coded-in-SP flags that another
       block left two blocks earlier, so cleanup leaves coefficients
       uncoded.
     - serious
     - The first coded plane (cleanup only, every column) writes every
       word of the block with clear flags. The tag is the plane number
       only.
     - r2 (a 32 x 32 block, an all-zero block and a 32 x 32 block in one
       lane), the bench on the netlist
     - r2 passed, sign-off bench; the gate-level runs from random memory contents (sign-off gatesim) not yet run
   * - R3
     - With ``s`` = 10 for tile N and 12 written for tile N+1, a lane still
       coding a tile-N block used the new shift. A pure-background block
       got ``s - 1`` planes, and an all-zero block got passes.
     - serious
     - A descriptor per block and SRAM half carries ``s``, the style and
       the top plane. Each term of the top-plane maximum is taken only
       when its OR is nonzero.
     - config, stalls (case mixed holds the all-zero and
       pure-background blocks at ``s`` = 10)
     - passed, sign-off bench
   * - R4
     - About 1.7 mm2 of placeable area needs 170 to 250 cluster sites to
       keep every cell within 60 um. Seven-cell clusters then make 3.7% to
       5.4% of the instances, and at 3% the farthest cell is 67 to 76 um
       away.
     - serious
     - A hexagonal lattice of about 100 um sets the sites from the
       distance, and clusters of about five cells make 3%.
     - the floorplan check on the placed database (largest distance and
       spare share)
     - passed on the placed database (3.06%, 54.7 um)
   * - R5
     - Respin change 2 needed 32 to 49 gates with only the 14-bit
       background OR kept. A new flop on a clock leaf that already drives
       8 sinks breaks the fanout limit of 8.
     - serious
     - ``bg_msb`` and ``bg_nonzero`` are kept as registers (about 15
       gates). Spare flops are connected in the base to the nearest
       ungated leaf and counted within its fanout.
     - the trial ECO on the first routed database (gate count,
       equivalence, sign-off)
     - trial in progress
   * - R6
     - After ``s`` = 5 is written and the core alone is reset, the core
       copy returns to 0 while the register reads 5, and every later tile
       is coded with shift 0. APB reads of core status completed during a
       core reset.
     - serious
     - The core asks for a reload from the assertion of its reset and
       takes no beat until a reload answer arrives whose request rose
       after the release, so a write made during the reset is not lost.
       The APB side resends after its own reset. Core-register accesses
       during a core reset end with PSLVERR, and a snapshot request left
       up across a core reset is never answered.
     - resets (each reset alone in mid-traffic, an access in the first
       cycle after each reset ends); register unit bench (writes during a
       core reset, reads at a one-cycle core reset swept over offset and
       ``pclk`` phase)
     - passed, sign-off bench and ``make units``
   * - R7
     - A wavelet engine that emits HL1 block 0 after about 66 lines stalls
       on ``coef_ready`` while the scaler waits for the whole mask, which
       never completes. A slow block of tile N can still be in a lane when
       tile N+2 enters with the same tile bit.
     - serious
     - A block is admitted once the mask lines that it needs are written.
       The first block of tile ``n`` waits until tile ``n - 2`` has left
       the merger.
     - dwt_order, deep_flat (a 29-plane block followed by two flat tiles)
     - passed, sign-off bench
   * - R8
     - The input budget of 4.8 ns ignored setup and the capture clock's
       derate.
     - minor
     - 4.3 ns for the south ports and 3.9 ns for ``cs_ready``, which is
       registered at the north pins.
     - placed timing of the port paths at the slow corner
     - passed at placement (every port path met, setup WNS +0.60 ns)
   * - R9
     - A fixed cost of 1,024 cycles a block held only for 32 x 32 blocks.
     - minor
     - Per tile, 245,760 - 229,376 - 4,096 cycles leave 646 a block.
     - workload (``cycles_per_coefficient`` over whole tiles)
     - passed (4.916 cycles a coefficient)
   * - R10
     - A clock gate opened only for held work lets an idle scaler accept a
       beat on a stopped clock.
     - minor
     - The enable is "holds work or is offered work", formed in ungated
       logic.
     - idle (long gaps before each interface's first beat)
     - passed, sign-off bench
   * - R11
     - With ``scan_en`` free in ``scan_capture``, a synchronizer's first
       stage that feeds another flop's scan input fails the crossing
       check.
     - minor
     - A synchronizer's stages are stitched one after the other.
     - sign-off crossing check in every mode
     - passed on the first routed database
   * - R12
     - The cell-area estimate of 0.51 mm2 was below what the planned
       registers alone need, and the die did not follow the formula.
     - minor
     - 0.64 mm2 of cells, a 2.73 mm2 core and a die of about 2,925 x
       975 um, replaced by the first synthesis.
     - the first synthesis record in runs/ (cells and area)
     - done: 76,678 cells, 1.31 mm2 as scan flops (first synthesis)
   * - C1
     - ``s`` changes from 12 to 14 while a tile's ninth block loads. The
       tile can signal only one shift, so an ROI magnitude of 100 coded
       with 12 and decoded with 14 comes back as 25. An APB reset in
       mid-tile does the same.
     - serious
     - ``s`` and the style are captured at the first beat of a tile's
       first block and used for all 19 blocks, also across an APB reset.
     - config (a write in mid-tile), resets (an APB reset in mid-tile)
     - passed, sign-off bench
   * - C2
     - The upper LH1 and HH1 blocks need mask line 65, one more than the
       wavelet needs for them. A source that stops taking pixels and mask
       while those blocks stall never sends line 65, and ``coef_ready``
       stays low for good.
     - serious
     - The interface requires the mask one line ahead of the coefficients
       and lists the mask lines each block needs.
     - dwt_order, with the mask coupled to the coefficients as the rule
       allows
     - passed, sign-off bench
   * - C3
     - In a plane where rows 0 and 2 of every column are significant,
       cleanup has nothing to code but two summary bits cannot show it.
       256 reads without a decision idle the MQ coder for about 240
       cycles, and four such planes exceed a 32 x 32 block's 768 spare
       cycles.
     - serious
     - A third summary bit a column, cleared by the SP scan when cleanup
       has nothing left there. It costs 768 flops.
     - workload (``cycles_per_coefficient``)
     - passed (4.916 cycles a coefficient)
   * - C4
     - ``presetn`` falls at the ``clk`` edge that captures the held
       configuration word (``s`` = 12), so the core takes a mixed or
       metastable value and codes with a shift nobody wrote. A core reset
       does the same to a status snapshot.
     - serious
     - Held crossing data has no reset in either direction. Only the
       requests and acknowledges are reset, and the reset values are
       loaded after release, before the new request rises.
     - resets, and sign-off crossing check. Zero-delay simulation cannot
       show the corrupt capture, so the fix also rests on the RTL having
       no reset on those registers.
     - passed, sign-off bench and crossing check
   * - P1
     - One gate over a lane's summary and row arrays (about 1,660 flops),
       enabled by the OR of their loads, is open in every scan cycle, and
       the decision FIFO's single entries fall under 8 flops. The workload
       would end near 104 mW, not 85.
     - serious
     - One gate per stripe over its summary bits and its own top and
       bottom rows (160 to 224 flops), enabled by the registered update's
       stripe, and the decision FIFO gated in groups of four entries by
       the write pointer.
     - the open share of every gate on the workload
       (``scripts/load_share.py``), and sign-off's power check against
       the 85 mW goal
     - see the release 1.1 run record
   * - P2
     - Change 1's spares sit in the cone of context formation. A gate
       enable formed there would lose the gate's subtree delay on top of
       the +0.243 ns that the release 1.0 respin kept through a spare
       multiplexer, and a metal-only change cannot retime it.
     - serious
     - Enables come from position and state registers only (registered
       update, pointers, pipeline valids). Both changes were tried on the
       first routed 1.1 database before its base was frozen.
     - the respin trial on the first routed 1.1 database (run record
       "Respin trial on the first release 1.1 base"), then the respin's
       sign-off
     - passed in the trial (respin setup +0.556 ns)
   * - P3
     - A flag set by the level of the scaler's held registers is set again
       a cycle after a W1C clear written while the scaler is idle, so the
       clear never sticks.
     - serious
     - The flag is set only in a block's dispatch cycle, as the released
       change already does. The specification now says so.
     - respin bench case ``respin_underrun_clear`` in the idle run: clear
       after the last block with the core idle, read clear twice
     - passed on the respin RTL, fails on a level-set copy (run record
       "Respin bench: underrun flag cleared while the scaler is idle")
   * - P4
     - Gates forced open by ``test_mode`` capture the same response with
       a stuck enable, so a broken enable escapes production test.
     - minor
     - The new gates take ``scan_en`` on their test enable, so they are
       open in shift and follow their enables in capture. The four unit
       gates stay on ``test_mode``.
     - scan shift through every chain (fails when one new gate's test
       enable is tied low), and sign-off's timing in ``scan_capture``
     - passed (run record of the own checks on the first 1.1 layout),
       sign-off in the release 1.1 run record

Every finding has an identifier of its own: R for the first review of the
plan, C for its second review, P for release 1.1, F for release 1.2 and A
for release 1.3.

Release 1.2 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 23 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Run and passed
   * - F1
     - Change 1's multiplexer took 0.85 ns in release 1.1 and the change
       0.77 ns in release 1.0, so a reserve of 0.5 to 0.8 ns leaves the
       respin at -0.05 to -0.35 ns. The layout's extraction read the 1.1
       respin 0.19 ns better than sign-off, so a trial that passes at
       +0.15 ns there signs off negative.
     - serious
     - The layout stages hold every path from the coder's row-below
       registers 1.0 ns inside the period, a target that sign-off's
       constraints do not carry. One spare cluster a lane puts
       multiplexers where the change wants them, and the select register
       sits beside the registers that it gates. The trial runs on the
       base to be frozen and is timed by sign-off's extraction.
     - the respin trial (run record "Respin trial at 150 MHz") and the
       respin's sign-off
     - passed in the trial (+0.272 ns), see the release 1.2 run record
   * - F2
     - A copy of next-MPS, next-LPS and Qe beside each context adds about
       1,600 flops on lane clocks that are open 96 to 99% of the
       workload, about 10 mW, which takes the 75.5 mW estimate past
       85 mW.
     - serious
     - No copy was built. The MQ coder loop kept +0.32 ns at 6.667 ns on
       the release 1.1 RTL, so its RTL is unchanged and adds no flop.
     - the first run's path classes (run record "First run at 150 MHz:
       where the time goes") and sign-off's power check against 85 mW
     - see the release 1.2 run record
   * - F3
     - A lane SRAM clocked from its lane gate (clock pin at 0.96 to
       1.08 ns, plus 0.26 to 0.33 ns) cannot be clocked before about
       1.3 ns, which leaves 0.65 to 0.75 ns of skew against capture
       registers at 2.4 ns, and the read ends near -0.1 ns.
     - serious
     - Each lane SRAM has its own gate with the lane gate's enable, hung
       on the trunk by the clock tree stage at the point that gives the
       derived lead of 1.25 ns; its enable is timed there.
     - the clock report's SRAM table at every corner, the gate enable
       paths, and sign-off's setup on the read paths
     - passed (run record "Macro clock skew at 150 MHz"), see the release
       1.2 run record
   * - F4
     - The plan's skew figures used 0.1 ns of capture setup, a 6.6 ns
       read, six single-port macros, small macro input setup and 6.0 ns
       for register-to-register logic.
     - minor
     - The specification derives the budgets and the lead from the kit's
       Liberty (scan flop setup 0.30 to 0.37 ns, reads up to 6.73 ns,
       five single-port macros, macro input setup up to 0.97 ns,
       5.5 ns between registers).
     - the specification's section Timing budgets, with the figures
       printed by ``scripts/liberty_figures.py``
     - done
   * - F5
     - The mask SRAMs' clock is ungated, so their early branch would count
       as an ungated leaf, and a spare flop there loses about 0.44 ns of
       hold at fast, which metal cannot fix.
     - minor
     - The clock tree stage hangs the single-port SRAMs only on trunk nets
       that clock no register, and the clock report fails on a register
       on such a branch.
     - the clock report (early branch column) and the respin's hold in
       every mode
     - passed (run record "Macro clock skew at 150 MHz"), see the release
       1.2 run record


Release 1.3 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 23 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Run and passed
   * - A1
     - In the derivative the rows left free by the macro keep-outs, the
       soft blockages of the lane channels and the fixed spares are about
       a quarter smaller, and the movable cells fill 57 to 60% of them
       (45.9% in release 1.2). Release 1.2's density target of 0.55 is
       below that, so global placement stops at its first step.
     - serious
     - The derivative's density target is derived from its fill in the
       specification's section Compact derivative and set for that level
       alone.
     - the derivative's global placement in CI, and the floorplan check
       (``make LEVEL=mortirolo_bpc_compact check-floorplan``)
     - passed: placed at 0.64 with 57.6% of the free rows filled and
       60.8% after timing repair (run record "Compact derivative, first
       run"), and in the release 1.3 run
   * - A2
     - The floorplan check holds utilization at floorplan to 52% within
       one point, and the derivative starts at 63.5%, so every landing
       would fail. The 52% rule would also give back the released core.
     - serious
     - The derivative's outline follows from its die-area limit. Each
       outline has its own utilization at floorplan, 52% for
       ``mortirolo_bpc`` and 63.5% for the derivative, and the check
       holds each level to its own figure.
     - the floorplan check on both outlines, each with its own
       utilization figure
     - passed: 51.9% and 63.5%, in CI and in the release 1.3 run
   * - A3
     - The integration notes reserved 0.1% (1.2 mV) for the block and
       2.9% for the chip. With five feed rows (215 points a net instead of
       282 and 288) each point of the derivative carries about 30% more
       current, so its drop would pass 1.2 mV, and a chip using its
       whole 34.8 mV would pass 36 mV in all.
     - serious
     - One split of the 3% per rail, the same in the specification and
       the integration notes: 0.25% (3 mV) for the block from its feed
       points, 2.75% (33 mV) for the chip to them. The derivative's drop
       is computed from its own feed points, and the last TopMetal1 strap
       of each net lies within one pitch of the east core edge.
     - sign-off's IR check on both levels against the block share, held
       as a goal (``ir_drop_pct`` at most 0.25) in the shared sign-off
       settings
     - passed: the derivative 0.126% (``VSS``, 1.52 mV) from 215 points a
       net, ``mortirolo_bpc`` 0.099%, in the release 1.3 run
   * - A4
     - A path that just meets a 1.0 ns reserve loses 0.85 ns to change
       1's multiplexer at 23 um and 0.19 ns to sign-off's extraction, and
       signs off at -0.04 ns, below the trial's +0.2 ns. Release 1.2
       passed only because its multiplexers landed within 8.4 um, and its
       trial with one at 90 um read -0.217 ns. The derivative's fuller
       rows make 25 um likely.
     - serious
     - The derivative's reserve is 0.85 + 0.19 + 0.2 ns, rounded up to
       1.25 ns (``respin_reserve``). The trial of both changes runs on the
       database that is to be frozen, timed by sign-off's extraction, and
       must show +0.2 ns or more.
     - the derivative's respin trial timed by sign-off's extraction (run
       record "Respin trial of the compact derivative"), and its respin's
       sign-off
     - passed: +0.320 ns in the trial on the frozen base; the respin's
       sign-off in the release 1.3 run
   * - A5
     - A 3:1 die of 3,600,000 um2 leaves 281.8 rows inside the margins.
       Rounded to 282 rows, the die is 3,288.48 x 1,096.20 um, or
       3,604,832 um2, over the limit.
     - minor
     - 281 rows: a die of 3,277.44 x 1,092.42 um (3,580,341 um2, ratio
       3.000), 63.5% at floorplan and a 280 um band between the mask and
       state SRAM keep-outs.
     - sign-off's goals on die area and aspect (``die_area_um2``,
       ``die_aspect``)
     - passed: 3,580,341 um2 and 3.0002, in the release 1.3 run

Release 1.4 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 23 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Run and passed
   * - B1
     - The scaler's ``half_free_seen`` is refreshed only while its clock
       gate is open. Gated at the register's input, a lane taken out while
       the scaler is idle keeps its old free flag, and the first block of
       the next tile goes to the lane that is out. Even with the clock
       running, an admission in the cycle after the core copy loads sees
       the flag captured before it.
     - serious
     - The gating acts at the register's output, on the lane choice and
       the none-free term, from the core copy on the ungated clock. The
       admission decided in the cycle in which the copy loads sees the old
       setting, every later one the new.
     - the ``idle`` and ``sweep`` lane isolation cases, and the scaler's
       assertion on every admission, seen to fail on a patch that gates
       the register's input (``input_gated``, caught in the sweep) and on
       one that leaves one half ungated (``half_ungated``)
     - passed: all 12 runs of the second respin's bench in the release
       1.4 run (commit b7f37e8), and ``tb/laneoff_faults_run.py`` with
       every fault caught (0 of 11 not as expected)
   * - B2
     - By the tile budget two lanes need (229,376 + 4,096) / 32,768 =
       7.125 cycles a coefficient before fixed costs and up to 7.5 with
       them, so a limit or an integration note at 7.1 always fails, and an
       instrument paced at 7.1 falls behind by up to about 6,550 cycles a
       tile.
     - serious
     - The rate is 1.5 times the three-lane rate, measured over whole
       streams: a single tile's interval ranges from 1.41 to 1.58 times
       its three-lane interval with two lanes.
     - the ``rate`` case: the same three tiles streamed with three lanes
       and with one lane out, and the integration notes
     - passed: 7.670 against 5.123 cycles a coefficient, 1.497 times, in
       the release 1.4 run
   * - B3
     - Four new flops are on ``pclk`` (``LANE_OFF`` and ``cfg_data`` bits
       13:12) and two on ``clk``, so chain 7 grows by four, not two.
     - minor
     - Chain 7 grows by four. The core copy moved beside the scaler and
       holds the field decoded, so three ``clk`` flops join chains 2 and 3
       (specification, Second metal-only respin). The scan shift takes its
       order from the second respin's netlist.
     - the scan shift simulation through every chain of the second respin
     - passed: 8 chains, chain 7 at 79 flops, chains 2 and 3 at 1,839, in
       the release 1.4 run

