# Placement
source flow/settings.tcl
source flow/scan.tcl
read_views
read_db $build/spares/$top.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
file mkdir $build/place

# Spare gates and their tie nets stay as built. Spare flops get no dont_touch, which the clock tree builder refuses on a sink.
set_dont_touch [get_nets spare_low_*]
foreach inst [get_cells spare_*] {
  if {[get_property [get_lib_cells -of_objects $inst] name] ne "sg13g2_sdfrbpq_1"} { set_dont_touch $inst }
}

global_placement -timing_driven -density $place_density

stitch_scan_chains $build/place/scan_chains.txt

# Every net, scan_en and the resets included, is held to the kit's fanout limit, which builds their buffer trees here.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $build/place/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build/place/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place/drv.txt
report_design_area > $build/place/area.txt
set summary [open $build/place/timing.txt w]
puts $summary [format "setup_wns %.3f" [worst_slack -max]]
puts $summary [format "setup_tns %.3f" [total_negative_slack -max]]
puts $summary [format "hold_wns %.3f" [worst_slack -min]]
close $summary

# CI holds every endpoint constrained and every supply pin on its net.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $build/place/check_setup.txt
set unpowered [open $build/place/unpowered.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts $unpowered "[$inst getName] [[$iterm getMTerm] getName]"
    }
  }
}
close $unpowered

# the netlist for the equivalence check
save_stage place
write_verilog $build/place/$top.v
