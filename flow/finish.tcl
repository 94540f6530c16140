# Final database, netlist, abstract, constraints, parasitics and routed timing
source flow/settings.tcl
set routed_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "route"}]
read_views {slow fast}
read_db $build/$routed_stage/$top.odb
set_mode func
set ::clock_tree_built 1
read_sdc $sdc_file
set final $build/final
file mkdir $final

# rule and antenna checks on the routed wires
drt::check_drc -output_file $final/drc.rpt
check_antennas -report_file $final/antenna.txt
check_placement -verbose
if {[file size $final/antenna.txt] > 0} {
  error "finish: the routed wires break antenna rules, see $final/antenna.txt"
}

# Extraction drops the router's patches, so the database and DEF are written first.
save_stage final
write_verilog -remove_cells $fill_cells $final/$top.v
write_abstract_lef -bloat_occupied_layers $final/$top.lef
write_sdc $final/$top.sdc

# parasitics
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/$top.spef

# routed timing, func at both corners and shift hold at the fast one
read_sdc -mode scan_shift constraints/scan_shift.sdc
define_scene shift_fast -mode scan_shift -liberty [concat sg13g2_stdcell_fast_1p32V_m40C [lmap macro [list $lane_sram $state_sram $mask_sram] { string cat $macro _fast_1p32V_m55C }]]
set_mode func
read_spef $final/$top.spef
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $final/setup_paths.txt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 10 -format full_clock_expanded -digits 3 > $final/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final/drv.txt
report_clock_skew -digits 3 > $final/skew.txt
report_design_area > $final/area.txt
set summary [open $final/timing.txt w]
foreach scene {slow fast shift_fast} {
  puts $summary [format "%s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
close $summary
