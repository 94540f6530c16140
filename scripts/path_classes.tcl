# Failing and near-failing setup endpoints of a stage database, by path class, at the slow corner
source flow/settings.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set slack_limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0.0}]
set report_file $build/$stage/path_classes_$mode.txt

if {![file exists $build/$stage/$top.odb]} {
  puts "path_classes: FAIL, no database $build/$stage/$top.odb"
  exit 1
}
read_views
read_db $build/$stage/$top.odb
if {$stage ne "place"} { set ::clock_tree_built 1 }
read_sdc [expr {$mode eq "func" ? $sdc_file : "constraints/$mode.sdc"}]
source $platform_dir/setRC.tcl
if {[file exists $build/$stage/$top.spef]} {
  read_spef $build/$stage/$top.spef
} else {
  estimate_parasitics -placement
}

proc unit_of {name} {
  set name [string map {\\ ""} $name]
  foreach {pattern unit} {
    *.u_mq.u_byte_out.* "MQ byte out"
    *.u_mq.* "MQ coder loop"
    *.u_coder.* "context formation"
    *.u_column.* "context formation"
    *.u_op_fifo.* "decision FIFO"
    *.u_summary.* "summary bits"
    *.u_scan.* "lane scan control"
    *.u_output.* "lane output"
    g_lane*.u_lane.* "lane control"
    u_scaler.* "scaler"
    u_mask_prop.* "mask propagator"
    u_merge.* "merger"
    u_regs.* "register file"
    u_core_regs.* "register file"
  } {
    if {[string match $pattern $name]} { return $unit }
  }
  return "top"
}

proc master_of {pin} {
  set inst [get_cells -quiet -of_objects $pin]
  if {$inst eq ""} { return "" }
  return [get_property $inst ref_name]
}

proc class_of {start end} {
  global lane_sram state_sram mask_sram
  set start_master [master_of $start]
  set end_master [master_of $end]
  if {$start_master eq $lane_sram} { return "lane SRAM read" }
  if {$start_master eq $mask_sram} { return "mask SRAM read" }
  if {$start_master eq $state_sram} { return "state SRAM read" }
  if {$end_master in [list $lane_sram $mask_sram $state_sram]} { return "SRAM input" }
  if {[string match sg13g2_*gcp_* $end_master]} { return "clock gate enable" }
  if {$start_master eq "" || $end_master eq ""} { return "port" }
  return [unit_of [get_full_name $end]]
}

set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $slack_limit -sort_by_slack]
set classes {}
foreach end $ends {
  set slack [get_property $end slack]
  set finish [get_property $end endpoint]
  # A path from a clock gate's output or a clock pin has no data startpoint.
  if {[catch {get_property $end startpoint} start] || $start eq ""} {
    set class "no startpoint"
    set start_name "-"
  } else {
    set class [class_of $start $finish]
    set start_name [get_full_name $start]
  }
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 $slack $start_name [get_full_name $finish] 0.0]
  }
  lassign [dict get $classes $class] count worst worst_start worst_end total
  dict set classes $class [list [incr count] $worst $worst_start $worst_end [expr {$total + min($slack, 0.0)}]]
}

set out [open $report_file w]
puts $out "stage $stage, mode $mode, slow corner: setup endpoints with slack below $slack_limit ns, by class"
puts $out [format "%-20s %6s %9s %10s  %s" class ends worst_ns tns_ns "worst path"]
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] count worst start finish total
  puts $out [format "%-20s %6d %9.3f %10.3f  %s -> %s" $class $count $worst $total $start $finish]
}
close $out
puts [read [open $report_file]]
