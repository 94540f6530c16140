# Layout settings, by stage of the flow

# design
set top mortirolo_bpc
# The level picks the outline: mortirolo_bpc as released, or the compact derivative, whose
# settings follow the released ones in each stage below and override only what the outline changes.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "mortirolo_bpc"}]
if {$level ni {mortirolo_bpc mortirolo_bpc_compact}} { error "settings: unknown level $level" }
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build/synth/$top.v"}]
set sdc_file constraints/func.sdc

# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set lane_sram RM_IHPSG13_1P_512x64_c2_bm_bist
set state_sram RM_IHPSG13_2P_256x16_c2_bm_bist
set mask_sram RM_IHPSG13_1P_512x32_c2_bm_bist
set corner slow_1p08V_125C
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set signal_layers Metal1-Metal5
set site CoreSite
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 8}]

# floorplan
set utilization 0.52
# Outline frozen with the RTL: the 52% rule on the frozen netlist (1,405,416 um2 of
# scan cells and 782,309 um2 of macros) gives this 3:1 die.
set frozen_die {3617.28 1205.82}
set aspect_ratio 3.0
set core_margin 15.0
set macro_halo 10.0
set lane_logic_depth 230.0
set min_channel 60.0
set track_x_pitch 0.48
set track_y_pitch 0.42
set pin_vertical_layer Metal2
set pin_horizontal_layer Metal3
set pin_table flow/frozen_pins.tcl
if {$level eq "mortirolo_bpc_compact"} {
  # 281 rows under the die-area limit (the specification's "Compact derivative"), 63.5% at floorplan.
  set utilization 0.635
  set frozen_die {3277.44 1092.42}
  set pin_table flow/compact_pins.tcl
}

# power
set rail_width 0.44
set strap_m4_width 2.2
set strap_m5_width 2.2
set strap_m5_pitch 50.4
set strap_m5_offset 12.6
set strap_tm1_width 5.0
set strap_tm1_pitch 75.6
set strap_tm1_offset 18.9
if {$level eq "mortirolo_bpc_compact"} {
  # 86 straps at half the pitch span 3,213 um of the 3,246.72 um core, so this offset leaves
  # 16.9 um at both ends and the last strap of each net lies within one pitch of the east edge.
  set strap_tm1_offset 16.8
}

# spares
set spare_pitch 92.0
set spare_reach 60.0
set spare_share 0.03
set spare_growth 1.15
set spare_cluster_width 32.0
set spare_slack 6.0
# Where set, each lattice site moves to where its cluster will stand, inside its row, before the
# rows are checked for gaps.
set spare_site_in_row 0
if {$level eq "mortirolo_bpc_compact"} {
  # A cluster of six cells with its tie cell is 47.5 um wide. Beside mask SRAM 1 the end of a cut
  # row pushed one 7.5 um off its site, and a register ended 70.5 um from every cluster.
  set spare_cluster_width 48.0
  set spare_site_in_row 1
}
set sample_step 5.0
set spare_cells {sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_a21o_1}
set pclk_reach 200.0
# Change 1 of the respin puts a multiplexer behind these registers of every lane's coder, selected
# by this bit of the lane's descriptor. Each register gets two spare multiplexers beside it, the second
# for a gated copy where its hold path shares a buffer or inverter.
set causal_registers {g_lane*.u_lane.u_coder.below_sig*}
set causal_select {g_lane*.u_lane.code_desc_style*}
set causal_select_bit 3
set causal_spare sg13g2_mux2_1
set causal_spares_each 2

# scan
set clk_chains 7
set pclk_chain 7
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
}

# placement
set place_density 0.55
if {$level eq "mortirolo_bpc_compact"} {
  # The movable cells fill about 58% of the free rows (the specification's "Compact derivative").
  set place_density 0.64
}
# Padding in sites on each side of every cell in the fan-in cone of registers matching these
# patterns, set before global placement.
set cone_padding_patterns {}
set cone_padding_sites 0
if {$level eq "mortirolo_bpc_compact"} {
  # The gcell edges over capacity at global route lie in the lanes' scan units, in the logic from
  # the summary's scan registers to the column search registers (run record "Compact derivative,
  # first run").
  set cone_padding_patterns {*.u_lane.u_scan.*}
  set cone_padding_sites 1
}
# Off, because lane regions lengthened the wires by a third and cost 1.7 ns of setup in this floorplan.
set lane_regions 0
set max_fanout 8
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_ebufn_* sg13g2_einvn_*}

# clock
set cts_cluster_size 8
set cts_max_skew 0.2
# The single-port SRAMs read in up to 6.73 ns at the slow corner, so their clock leads the registers
# that capture the read data by this much (the specification's "Macro clock skew").
set sram_clock_lead 1.25
# An SRAM takes the nearest trunk net that gives it a lead between these bounds around the target.
# A larger lead only costs the macro's inputs, which keep over 1 ns of slack even then.
set sram_lead_below 0.15
set sram_lead_above 0.5
# The stage keeps a lead only this far inside the bounds, since routing moves it by a few tens of ps.
set sram_lead_margin 0.0
# Change 1's multiplexer took 0.77 ns in release 1.0 and 0.85 ns in release 1.1, and a metal-only
# change cannot retime, so the paths from the registers that it taps keep this much in the base.
set respin_reserve 1.0
# No clock net of a single-port SRAM's early branch may be longer than this (0 leaves it unbounded).
set early_branch_max 0
if {$level eq "mortirolo_bpc_compact"} {
  # Change 1's multiplexer at 25 um (0.85 ns), the extraction difference (0.19 ns) and the trial's margin (0.2 ns)
  set respin_reserve 1.25
  set early_branch_max 400.0
  set sram_lead_margin 0.05
}
set hold_margin 0.1
set routed_hold_margin 0.05

# routing
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_repair_options {}
if {$level eq "mortirolo_bpc_compact"} {
  # Sign-off's slow extraction reads about 12% more wire capacitance than the global routes, and
  # one mask SRAM capture register ended at 349 fF against its 300 fF limit.
  set route_repair_options {-cap_margin 20}
}
# The timing ECO on the routed database repairs slew and capacitance against its own extraction
# only where the level asks for it.
set eco_repair_design 0
set eco_repair_options {}
if {$level eq "mortirolo_bpc_compact"} {
  # With the 20% margin at route repair, sign-off's slow extraction still read 305.8 fF on
  # u_mask_prop.g_sram[1].capture_q[23] against its 300 fF limit.
  set eco_repair_design 1
  set eco_repair_options {-cap_margin 10}
}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# views
# With both corners, hold is repaired at the fast one while setup keeps the slow one.
proc read_views {{corners {}}} {
  global platform_dir sram_dir lane_sram state_sram mask_sram corner corner_views
  set macros [list $lane_sram $state_sram $mask_sram]
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach macro $macros { read_lef $sram_dir/lef/$macro.lef }
  if {$corners eq ""} {
    read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
    foreach macro $macros { read_liberty $sram_dir/lib/${macro}_$corner.lib }
    return
  }
  define_corners {*}$corners
  foreach name $corners {
    lassign [dict get $corner_views $name] cells memories
    read_liberty -corner $name $platform_dir/lib/sg13g2_stdcell_$cells.lib
    foreach macro $macros { read_liberty -corner $name $sram_dir/lib/${macro}_$memories.lib }
  }
}

proc save_stage {stage} {
  global build top
  file mkdir $build/$stage
  write_db $build/$stage/$top.odb
  write_def $build/$stage/$top.def
}
