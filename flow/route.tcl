# Global route, antenna repair, fill and detailed route
source flow/settings.tcl
read_views {slow fast}
read_db $build/cts/$top.odb
set_mode func
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/respin_reserve.tcl
read_sdc -mode scan_shift constraints/scan_shift.sdc
define_scene shift_fast -mode scan_shift -liberty [concat sg13g2_stdcell_fast_1p32V_m40C [lmap macro [list $lane_sram $state_sram $mask_sram] { string cat $macro _fast_1p32V_m55C }]]
set_mode func
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
file mkdir $build/route

# The lanes' scan logic packs wide mux trees at three quarters of the row area, and Metal2 runs
# out there first. Annealing the placement for routing room before the global route spreads it.
estimate_parasitics -placement
improve_placement
check_placement -verbose

# global route
# Metal1 carries the rails and the cells' pins, so routes start on Metal2. TopMetal1 and TopMetal2
# belong to the grid and the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The congestion report is written only when some edge is over its capacity.
file delete $build/route/congestion.rpt
global_route -congestion_report_file $build/route/congestion.rpt -verbose
set overflow_edges 0
if {[file exists $build/route/congestion.rpt]} {
  set report [open $build/route/congestion.rpt]
  set overflow_edges [regexp -all {violation type} [read $report]]
  close $report
}
puts "route: $overflow_edges gcell edges over the adjusted capacity"

# repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
# The test pins are constant under case analysis, which keeps repair off their nets, so their slew
# is repaired with the case analysis lifted for the call.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design {*}$route_repair_options
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Repair has settled the loads of the registers that respin change 1 cuts, so their spare
# multiplexers move to where the change will want them now.
source flow/causal_spares.tcl
set block [ord::get_db_block]
set causal_file [open $build/place/causal_spares.txt]
foreach line [split [string trim [read $causal_file]] "\n"] {
  set spares [lassign $line register_name select_name]
  lassign [causal_anchor [$block findInst $register_name] [$block findInst $select_name]] x y
  foreach spare $spares { [$block findInst $spare] setLocation $x $y }
}
close $causal_file

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/route/congestion_repair.rpt

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $build/route/antenna_global.txt

# Plain fill cells go in before detailed routing. The kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $build/route/drc.rpt -verbose 1
check_antennas -report_file $build/route/antenna.txt

set summary [open $build/route/summary.txt w]
puts $summary "overflow_edges $overflow_edges"
close $summary

save_stage route
