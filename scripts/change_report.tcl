# Nets, clock leaves and paths of one respin change, one corner a session
# DB, SPEF, CELLS (the respin's cells.txt), CORNER (slow or fast) and REPORT come from the
# environment. LEAF_FANOUT overrides the clock leaf bound of 8.
source flow/settings.tcl

set report_corner $::env(CORNER)
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $report_corner] cell_library sram_corner
set leaf_bound [expr {[info exists ::env(LEAF_FANOUT)] ? $::env(LEAF_FANOUT) : 8}]

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro [list $lane_sram $state_sram $mask_sram] { read_lef $sram_dir/lef/$macro.lef }
read_liberty $platform_dir/lib/$cell_library.lib
foreach macro [list $lane_sram $state_sram $mask_sram] { read_liberty $sram_dir/lib/${macro}_$sram_corner.lib }
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(REPORT) w]
set faults 0

# cells of the change
set spares {}
set flops {}
set handle [open $::env(CELLS)]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line name spare master
  dict set spares $spare $name
  if {[string match *sdfrbpq* $master]} { lappend flops $spare }
}
close $handle
puts $out "# [dict size $spares] cells, [llength $flops] flops, corner $report_corner"

# nets on the cells' pins
# Tie nets carry no signal and clock nets are reported as leaves below.
puts $out [format "%-34s %-14s %10s %6s %9s %9s %8s %8s" net driver length_um loads slew_ns limit_ns cap_pf limit_pf]
set nets {}
dict for {spare name} $spares {
  foreach iterm [[$block findInst $spare] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[string match spare_low_* [$net getName]] || [[$iterm getMTerm] getName] eq "CLK"} continue
    dict set nets [$net getName] $net
  }
}
dict for {net_name net} $nets {
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName] } else { incr loads }
  }
  if {[string match *tiehi* [[[$block findInst [lindex [split $driver /] 0]] getMaster] getName]]} continue
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
  set sta_net [get_nets $net_name]
  # worst slew on the net, and the driver's capacitance against its limit
  set slew 0.0
  foreach pin [get_pins -of_objects $sta_net] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  with_output_to_variable checks { report_check_types -max_slew -max_capacitance -max_fanout -verbose -net $sta_net }
  regexp {max slew\s+([\d.]+)} $checks -> slew_limit
  regexp {max capacitance\s+([\d.]+)\s+capacitance\s+([\d.]+)} $checks -> cap_limit cap
  if {[regexp {VIOLATED} $checks]} { incr faults; set mark " VIOLATED" } else { set mark "" }
  puts $out [format "%-34s %-14s %10.1f %6d %9.3f %9.2f %8.3f %8.2f%s" $net_name [lindex [split $driver /] 0] \
    $length $loads $slew $slew_limit $cap $cap_limit $mark]
}

# clock leaves of the new flops
puts $out ""
puts $out [format "%-16s %-26s %6s %6s" flop leaf sinks bound]
foreach spare $flops {
  set leaf [[[$block findInst $spare] findITerm CLK] getNet]
  set sinks 0
  foreach iterm [$leaf getITerms] {
    if {![$iterm isOutputSignal]} { incr sinks }
  }
  if {$sinks > $leaf_bound} { incr faults; set mark " OVER" } else { set mark "" }
  puts $out [format "%-16s %-26s %6d %6d%s" "$spare ([dict get $spares $spare])" [$leaf getName] $sinks $leaf_bound $mark]
}

# paths through the change
set outputs {}
dict for {spare name} $spares {
  foreach iterm [[$block findInst $spare] getITerms] {
    if {[$iterm isOutputSignal]} { lappend outputs [get_pins $spare/[[$iterm getMTerm] getName]] }
  }
}
set delay [expr {$report_corner eq "slow" ? "max" : "min"}]
with_output_to_variable worst {
  report_checks -path_delay $delay -through $outputs -group_path_count 100 -endpoint_path_count 1 -format end -digits 3
}
puts $out "\n# $delay paths through the change's cells, worst first by group"
puts $out $worst
foreach line [split $worst "\n"] {
  if {[regexp {VIOLATED} $line]} { incr faults }
}
with_output_to_variable paths {
  report_checks -path_delay $delay -through $outputs -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
}
puts $out $paths

puts $out [expr {$faults ? "CHANGE REPORT FAIL: $faults" : "CHANGE REPORT PASS"}]
close $out
puts [expr {$faults ? "change_report: FAIL ($faults)" : "change_report: pass"}]
if {$faults} { exit 1 }
