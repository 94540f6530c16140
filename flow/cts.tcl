# Clock trees for clk and pclk, then timing repair against the tree
source flow/settings.tcl
read_views {slow fast}
read_db $build/place/$top.odb
set_mode func
read_sdc $sdc_file
source flow/respin_reserve.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set_max_fanout $max_fanout [current_design]
file mkdir $build/cts

# port buffers
# Sign-off wants a buffer at every port that switches. scan_en and test_mode are under case
# analysis in func, which buffer_ports skips, so they get theirs by hand, held by dont_touch on the
# port net so that no repair hangs a load back onto the pin.
# Each buffer is moved to its pin before legalization, or the untouchable pin net runs across
# the die to the loads' centre and breaks the antenna rule with no diode allowed on it.
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
  set loads [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name ${port}_port_buffer -net_name ${port}_port
  set_dont_touch [get_nets -of_objects [get_ports $port]]
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  foreach iterm [[$bterm getNet] getITerms] {
    [$iterm getInst] setLocation [expr {$pin_x + round(5.0 * [$block getDbUnitsPerMicron])}] $pin_y
  }
}
buffer_ports -inputs -outputs
detailed_placement

# early SRAM clocks
# The clock pin of each single-port SRAM, or of the gate in front of it, stays out of the tree and is
# hung on the trunk afterwards, at the point that makes the SRAM lead its capture registers.
set early_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $lane_sram $mask_sram]} continue
  set pin [$inst findITerm A_CLK]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_*gcp_* [[[$driver getInst] getMaster] getName]]} {
    set pin [[$driver getInst] findITerm CLK]
  }
  dict set early_pins $pin $inst
  $pin disconnect
}
puts "cts: [dict size $early_pins] SRAM clock pins kept out of the tree"

# tree
# Leaves hold at most 8 sinks because the kit's fanout limit of 8 binds clock nets too. Spare flops
# hang on the ungated nets already, so they are counted inside those clusters. No distance between
# buffers is given: a 200 um limit chained single buffers from the west clock pin to the middle of
# the die and doubled the insertion delay.
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter 80 \
  -max_skew $cts_max_skew
report_cts -out_file $build/cts/tree.txt

# Port budgets count from the mean clock arrival at the port registers, which exists only now.
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/respin_reserve.tcl

# SRAM clocks on the trunk
# Candidates are the nets reached from the clock port through buffers alone that drive no register,
# so no flop shares an SRAM's early branch and loses the lead as hold margin.
source flow/sram_clocks.tcl

# Shift paths are disabled by case analysis in func, so shift mode joins the repair at the fast corner.
read_sdc -mode scan_shift constraints/scan_shift.sdc
define_scene shift_fast -mode scan_shift -liberty [concat sg13g2_stdcell_fast_1p32V_m40C [lmap macro [list $lane_sram $state_sram $mask_sram] { string cat $macro _fast_1p32V_m55C }]]
set_mode func

# repair against the tree
# The SRAM inputs have a long hold time at the fast corner, so hold is padded by a margin.
estimate_parasitics -placement
# The test pins are constant under case analysis, which keeps repair off their nets, so their slew
# is repaired with the case analysis lifted for the call.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_clock_skew -digits 3 > $build/cts/skew.txt
report_clock_latency -digits 3 > $build/cts/latency.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build/cts/setup_paths.txt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 10 -format full_clock_expanded -digits 3 > $build/cts/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts/drv.txt
report_design_area > $build/cts/area.txt
set summary [open $build/cts/timing.txt w]
foreach scene {slow fast shift_fast} {
  puts $summary [format "%s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
close $summary

save_stage cts
