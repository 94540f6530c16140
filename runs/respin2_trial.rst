Trial of change 3 on the first respin
=====================================

Change 3 (lane isolation) is made on the routed database of
``mortirolo_bpc_respin``, the release 1.3 build of the first respin (final
DEF ``bfc2c205``, rebuilt unchanged from this commit's scripts). These runs
decided its form. All ran on cores 8 to 11 unless named otherwise::

  make respin2-layout respin2-xor respin2-equiv respin2-scan-shift respin2-fourstate ECO_CPUS=8-11
  taskset -c 0-11 signoff run signoff/mortirolo_bpc_respin2.toml --only parasitics,slack,clocks,electrical,frozen --out build/signoff/respin2_trial
  make respin-change-report RESPIN=build/respin2 RESPIN_SIGNOFF_OUT=respin2_trial ECO_CPUS=8-11

Free spares first
-----------------

Counted from the netlists (spares whose output is on no net):

.. list-table::
   :header-rows: 1

   * - Kind
     - Base
     - After changes 1 and 2
     - After change 3
   * - scan flop on a ``pclk`` leaf
     - 13
     - 12
     - 8
   * - scan flop on a ``clk`` leaf
     - 581
     - 579
     - 576
   * - MUX2
     - 618
     - 596
     - 580
   * - A21O
     - 471
     - 462
     - 460
   * - NAND2
     - 594
     - 592
     - 589
   * - NOR2
     - 594
     - 591
     - 590

Every ``pclk`` spare flop lies beside the register file, so the four
``pclk`` flops of the change had a choice of twelve.

First form: the plan's encoded copy beside the core registers
--------------------------------------------------------------

The first change file followed the plan: the two-bit core copy on ``clk``
spares beside the core registers (about 0.45 mm east of the register
file), one NAND2 repeater half way along each of its two outputs, and the
decode and the six gating multiplexers at the scaler, 26 cells. The patch
check gave PATCH EQUAL, but the layout's own extraction gave a worst
setup slack of -1.439 ns (TNS -185.6 ns), on the admission paths::

  2.457 ^ spare_147_0/CLK (core copy, bit 0)
  0.945   spare_147_0/Q      sg13g2_sdfrbpq_1, driving about 0.6 mm
  1.065   spare_231_1/Y      sg13g2_nand2_1, the repeater
  0.798   spare_314_2/Y      sg13g2_nor2_1, decode of lane 2
  0.554   spare_276_3/X      sg13g2_mux2_1, gating, 170 um from its nets
  ...     13 cells of the lane choice and admission
  9.825 v u_scaler.g_mask_slot[0].g_mask_row[0].row_q[11]/D   slack -1.439

The same paths start at ``half_free_seen`` in the first respin and keep
+1.595 ns there (layout's extraction, on its database): the flag arrives
at 2.841 ns, and the gated flag arrived at 5.820 ns. The wire of about
1.3 mm, the repeater and the decode lay on a single-cycle path that had
no room for them. A second repeater would have shortened the slews but
not the wire, and the decode would have stayed on the path.

Kept form: a decoded copy beside the scaler
-------------------------------------------

The core copy moved to ``clk`` spares beside the scaler's free flags and
holds the field decoded, one bit a lane (``cfg_lane_out``), so that each
gating multiplexer takes its select straight from a register. The long
wires then lie on paths with room: the two ``cfg_data`` bits through their
repeaters and the decode (a crossing, bounded at one core period) and
``cfg_take`` through its repeater to the copy's load multiplexers. That is
29 cells, one flop and one multiplexer more than the encoded copy would
take there. The load multiplexers then went beside their flops, which
shortened the copy flops' outputs from 375-550 um to 252-359 um and gained
0.12 ns on the layout's extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - First form
     - Kept form
   * - cells (limit 30)
     - 26
     - 29: 16 MUX2, 2 A21O, 3 NAND2, 1 NOR2, 7 scan flops
   * - worst setup through the change, layout's extraction
     - -1.439 ns
     - +0.860 ns
   * - worst setup through the change, sign-off's extraction, slow, OCV
     - not run
     - +0.608 ns (``clk``, admission to the scaler's mask rows)
   * - crossing ``cfg_data`` to the core copy, bound 6.667 ns
     -
     - +2.535 ns
   * - worst hold through the change, sign-off's extraction, fast
     -
     - +0.193 ns (the copy flop's scan output into its chain)
   * - whole block, sign-off's extraction
     -
     - setup +0.272 ns, hold +0.077 ns, as the first respin
   * - sign-off's ``frozen``, ``electrical``, ``clocks``
     -
     - pass (5, 28 and 24 items)

The long nets, from the change report (``build/respin2/change_slow.txt``,
sign-off's slow parasitics; limits 2.51 ns and 0.30 pF from the kit's
Liberty)::

  net                          driver        length_um loads slew_ns cap_pf
  u_regs.cfg_data[12]          spare_183_0       902.6     3   0.761  0.120
  cfg_data_n12                 spare_268_1       491.7     3   0.721  0.070
  u_regs.cfg_data[13]          spare_104_0       997.5     3   0.888  0.140
  cfg_data_n13                 spare_229_1       587.3     3   0.829  0.080
  cfg_take                     spare_231_1      1140.4     3   1.361  0.140
  u_core_regs.cfg_lane_out[0]  spare_350_0       359.3     4   0.447  0.070
  u_core_regs.cfg_lane_out[1]  spare_314_0       252.4     4   0.312  0.050
  u_core_regs.cfg_lane_out[2]  spare_351_0       298.9     4   0.336  0.050

Each new flop keeps the leaf that the base gave it: 6, 6, 2 and 3 sinks on
the ``pclk`` leaves of the four register-file flops and one sink on each
``clk`` leaf of the copy flops, against the limit of 8.

The other checks of the kept form: PATCH EQUAL at 12,948 registers, the
proof EQUIVALENT, XOR EMPTY on 11 layers below Metal1 against the base,
chain 7 grown from 75 to 79 flops and chains 2 and 3 by one and two (1,839
each), the scan shift through all 8 chains passing, and the four-state run
with its 7 flops known after each reset (6,300 samples). Change 3 alone on
the base (``make respin2-each``) gave PATCH EQUAL, EQUIVALENT and XOR
EMPTY too.

Not run
-------

The first form was not timed by sign-off's extraction, since the layout's
own already missed by 1.44 ns. No form with two repeaters a net was
tried.
