# Timing ECO on the routed database: repair the last violations, reroute only what changed
source flow/settings.tcl

read_views {slow fast}
read_db $build/route/$top.odb
set_mode func
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/respin_reserve.tcl
read_sdc -mode scan_shift constraints/scan_shift.sdc
define_scene shift_fast -mode scan_shift -liberty [concat sg13g2_stdcell_fast_1p32V_m40C [lmap macro [list $lane_sram $state_sram $mask_sram] { string cat $macro _fast_1p32V_m55C }]]
set_mode func
set_dont_use $dont_use_cells
file mkdir $build/eco

# Parasitics of a sign-off run where ECO_PARASITICS names its folder, else a fresh extraction.
if {[info exists ::env(ECO_PARASITICS)]} {
  read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
  read_spef -corner shift_fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
} else {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/eco/before.spef
  read_spef $build/eco/before.spef
}
report_checks -path_delay max -group_path_count 10 -digits 3 > $build/eco/setup_before.txt
report_checks -path_delay min -group_path_count 10 -scenes {fast shift_fast} -digits 3 > $build/eco/hold_before.txt

# Every cell placed now stays where it is. Only new and resized cells are legalized, and only their
# nets lose their wires.
set block [ord::get_db_block]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental

if {$eco_repair_design} {
  repair_design {*}$eco_repair_options
}
repair_timing -setup -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $routed_hold_margin

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

# Rerouted long nets can break the antenna rules again, so repair goes ahead of the fill.
detailed_route -output_drc $build/eco/drc.rpt -verbose 1
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_route -output_drc $build/eco/drc.rpt -verbose 1
check_antennas -report_file $build/eco/antenna.txt
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage eco
