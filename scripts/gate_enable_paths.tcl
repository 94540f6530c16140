# Worst setup paths into the clock gate enables, functional mode at the slow corner, on extracted wires
source flow/settings.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set report_file $build/$stage/gate_enable_paths.txt
set path_count 10

foreach file [list $build/$stage/$top.odb $build/$stage/$top.spef] {
  if {![file exists $file]} {
    puts "gate_enable_paths: FAIL, no $file"
    exit 1
  }
}
read_views
read_db $build/$stage/$top.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
read_spef $build/$stage/$top.spef

set enables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend enables [get_pins [$inst getName]/GATE]
  }
}
if {[llength $enables] == 0} {
  puts "gate_enable_paths: FAIL, no sg13g2_slgcp_1 in the database"
  exit 1
}

# one path an enable, worst first
set ends [find_timing_paths -to $enables -path_delay max -group_path_count [llength $enables] \
  -endpoint_path_count 1 -sort_by_slack]
set rows {}
set timed {}
foreach end $ends {
  set gate [file dirname [get_full_name [get_property $end endpoint]]]
  dict set timed $gate 1
  lappend rows [list [get_property $end slack] [get_property $end arrival] [get_property $end required] \
    [get_full_name [get_property $end startpoint]] $gate]
}
set rows [lsort -real -index 0 $rows]

# An enable without a path would leave its gate out of this report, so it counts as a fault.
set untimed {}
foreach pin $enables {
  set gate [file dirname [get_full_name $pin]]
  if {![dict exists $timed $gate]} { lappend untimed $gate }
}

set out [open $report_file w]
set negative [llength [lmap row $rows { expr {[lindex $row 0] < 0 ? 1 : [continue]} }]]
puts $out "[llength $enables] clock gate enables, [llength $rows] timed, $negative with negative slack"
puts $out ""
set row_format "%-3s %9s %10s %11s  %-60s %s"
puts $out [format $row_format "" slack_ns arrival_ns required_ns startpoint gate]
set rank 0
foreach row [lrange $rows 0 [expr {$path_count - 1}]] {
  lassign $row slack arrival required start gate
  puts $out [format $row_format [incr rank] [format %.3f $slack] [format %.3f $arrival] [format %.3f $required] $start $gate]
}
foreach gate $untimed { puts $out "FAULT $gate/GATE has no timed path" }
close $out

if {[llength $rows]} {
  report_checks -path_delay max -to [get_pins [lindex $rows 0 4]/GATE] -format full_clock_expanded -digits 3 \
    >> $report_file
}
puts [read [open $report_file]]
if {[llength $untimed] || [llength $rows] == 0} {
  puts "gate_enable_paths: FAIL, [llength $untimed] enable(s) without a timed path"
  exit 1
}
puts "gate_enable_paths: pass"
