# Metal-only respin on the routed base database
source flow/settings.tcl
set respin [expr {[info exists ::env(RESPIN_DIR)] ? $::env(RESPIN_DIR) : "$build/respin/respin"}]
set base_db [expr {[info exists ::env(RESPIN_BASE)] ? $::env(RESPIN_BASE) : "$build/final/$top.odb"}]
set plan_file $::env(RESPIN_PLAN)
set chain_file [expr {[info exists ::env(RESPIN_CHAINS)] ? $::env(RESPIN_CHAINS) : "$build/place/scan_chains.txt"}]
file mkdir $respin
if {[info exists ::env(RESPIN_THREADS)]} { set_thread_count $::env(RESPIN_THREADS) }

read_views {slow fast}
read_db $base_db
set_mode func
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# base timing, extracted the same way as the respin's below
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $respin/base.spef
read_spef $respin/base.spef
set base_timing [format "setup_wns %.3f setup_tns %.3f hold_wns %.3f" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# free spares by cell
# A spare is free while its output is on no net. Every spare input sits on its cluster's tie net.
set free {}
set instances_before 0
foreach inst [$block getInsts] {
  incr instances_before
  if {![regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]]} continue
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set busy 1 }
  }
  if {!$busy} { dict lappend free [[$inst getMaster] getName] $inst }
}
foreach master [dict keys $free] { puts "respin: [llength [dict get $free $master]] free $master" }

set tie_high {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} { lappend tie_high $inst }
}

proc clock_domain {net_name} {
  regsub {^clknet_.*_} $net_name ""
}

proc nearest {candidates point} {
  lassign $point x y
  set best ""
  set best_distance 1e18
  foreach inst $candidates {
    lassign [center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} { set best $inst; set best_distance $distance }
  }
  return $best
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc net_named {name} {
  global block touched
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  dict set touched $name $net
  return $net
}

# Spares and their tie nets are dont_touch, so that repairs leave them alone. The flag is
# lifted for an edit and set again afterwards.
proc reconnect {iterm net} {
  global touched
  set inst [$iterm getInst]
  set guarded [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    set old_guarded [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_guarded
  }
  set net_guarded [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_guarded
  $inst setDoNotTouch $guarded
  dict set touched [$net getName] $net
}

# Plan lines: NAME MASTER OUTPUT_NET {PIN NET ..} {INSTANCE PIN ..} [{HINT ..}], one spare each.
# A spare goes where its nets already are: the mean of the drivers of its inputs, of the loads
# that move to it and of the spares placed before it on its nets. A hint replaces that mean by
# the mean of named instances (inst:NAME) and of cells of the change placed before it
# (cell:NAME), for a repeater along a long net or a decode beside its loads.
set touched {}
set placed_on {}
set used {}
set plan [open $plan_file]
set lines [split [string trim [read $plan]] "\n"]
close $plan
set placed_cell {}
foreach line $lines {
  lassign $line name master out_name pins loads hint
  set points {}
  foreach {pin net_name} $pins {
    if {[string index $net_name 0] eq "@"} continue
    if {[dict exists $placed_on $net_name]} { lappend points [dict get $placed_on $net_name] }
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [set driver [driver_of $net]] ne ""} { lappend points [center $driver] }
  }
  foreach {inst_name pin} $loads { lappend points [center [$block findInst $inst_name]] }
  if {[dict exists $placed_on $out_name]} { lappend points [dict get $placed_on $out_name] }
  if {$hint ne ""} {
    set points {}
    foreach item $hint {
      regexp {^([a-z]+):(.*)$} $item -> kind object
      if {$kind eq "inst"} {
        set inst [$block findInst $object]
        if {$inst eq "NULL"} { error "respin: hint of $name names no instance $object" }
        lappend points [center $inst]
      } elseif {$kind eq "cell" && [dict exists $placed_cell $object]} {
        lappend points [dict get $placed_cell $object]
      } else {
        error "respin: hint $item of $name names nothing placed"
      }
    }
  }
  if {$points eq ""} { error "respin: no placed object anchors $name" }
  set x 0
  set y 0
  foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
  set anchor [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]

  set candidates [expr {[dict exists $free $master] ? [dict get $free $master] : {}}]
  if {[dict exists $pins CLK]} {
    # A flop keeps the clock leaf that it was given in the base, so only spares already on a
    # leaf of the register's own clock can serve.
    set domain [clock_domain [dict get $pins CLK]]
    set candidates [lmap inst $candidates {
      if {[clock_domain [[[$inst findITerm CLK] getNet] getName]] ne $domain} continue
      set inst
    }]
  }
  set spare [nearest $candidates $anchor]
  if {$spare eq ""} { error "respin: no free $master left for $name" }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]
  lassign [center $spare] sx sy
  lassign $anchor ax ay
  puts [format "respin: %-14s %-18s %-16s %7.1f um from its nets" $name $master [$spare getName] \
    [expr {(abs($sx - $ax) + abs($sy - $ay)) / double($dbu)}]]
  dict set placed_on $out_name [center $spare]
  dict set placed_cell $name [center $spare]
  lappend used [list $name $spare]

  foreach {pin net_name} $pins {
    set iterm [$spare findITerm $pin]
    if {$net_name eq "@low" || $pin eq "CLK"} continue
    if {$net_name eq "@high"} {
      set ties [lmap tie $tie_high {
        if {[loads [[$tie findITerm L_HI] getNet]] >= $max_fanout} continue
        set tie
      }]
      reconnect $iterm [[[nearest $ties [center $spare]] findITerm L_HI] getNet]
      continue
    }
    reconnect $iterm [net_named $net_name]
  }
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} { reconnect $iterm [net_named $out_name] }
  }
  foreach {inst_name pin} $loads {
    reconnect [[$block findInst $inst_name] findITerm $pin] [net_named $out_name]
  }
}

# scan stitching
# Each new flop goes into the chain of a flop on its own clock leaf, ahead of the nearest such
# flop, and takes that flop's scan data. Sharing the leaf keeps the shift path free of skew.
set chain_lines {}
set chains [open $chain_file]
foreach line [split [read $chains] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend chain_lines [split $line " "]
}
close $chains
foreach entry $used {
  lassign $entry name spare
  if {![string match *sdfrbpq* [[$spare getMaster] getName]]} continue
  set leaf [[$spare findITerm CLK] getNet]
  set members {}
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    set scan_data [$inst findITerm SCD]
    if {$inst eq $spare || $scan_data eq "NULL" || [$scan_data getNet] eq "NULL"} continue
    if {[string match spare_* [[$scan_data getNet] getName]]} continue
    lappend members $inst
  }
  # A synchronizer's first stage feeds its second stage alone, on the chain too, so a new flop
  # never goes between the two. The nearest pclk chain flop can be the APB reset synchronizer's
  # second stage.
  set members [lmap inst $members {
    set source [driver_of [[$inst findITerm SCD] getNet]]
    if {$source ne "" && [string match *.stage1* [$source getName]]} continue
    set inst
  }]
  if {$members eq ""} {
    # Most spare leaves also drive clock gates and other spares, and then any chain flop of the
    # same clock serves.
    set domain [clock_domain [$leaf getName]]
    foreach line $chain_lines {
      if {[lindex $line 1] ne $domain} continue
      set inst [$block findInst [lindex $line 3]]
      if {$inst eq "NULL"} { error "respin: the chain list does not match the database" }
      set source [driver_of [[$inst findITerm SCD] getNet]]
      if {$source ne "" && [string match *.stage1* [$source getName]]} continue
      lappend members $inst
    }
  }
  set next [nearest $members [center $spare]]
  if {$next eq ""} { error "respin: no chain flop of the clock of $name" }
  set scan_data [$next findITerm SCD]
  reconnect [$spare findITerm SCD] [$scan_data getNet]
  reconnect $scan_data [[$spare findITerm Q] getNet]

  # Every branch of the scan-enable tree carries the same signal, so the nearest one with a
  # load to spare serves.
  set enabled {}
  foreach line $chain_lines {
    set inst [$block findInst [lindex $line 3]]
    if {$inst ne "NULL" && [loads [[$inst findITerm SCE] getNet]] < $max_fanout} { lappend enabled $inst }
  }
  set enable_source [nearest $enabled [center $spare]]
  if {$enable_source eq ""} { error "respin: every scan-enable branch is at the fanout limit" }
  reconnect [$spare findITerm SCE] [[$enable_source findITerm SCE] getNet]
  set index [lsearch -exact -index 3 $chain_lines [$next getName]]
  if {$index < 0} { error "respin: the chain list does not hold [$next getName]" }
  lassign [lindex $chain_lines $index] chain clock
  set chain_lines [linsert $chain_lines $index [list $chain $clock 0 [$spare getName]]]
  puts "respin: [$spare getName] ($name) stitched into chain $chain ahead of [$next getName]"
}
set chains [open $respin/scan_chains.txt w]
puts $chains "# chain clock position instance"
set count {}
foreach line $chain_lines {
  lassign $line chain clock position inst_name
  dict incr count $chain
  puts $chains "$chain $clock [expr {[dict get $count $chain] - 1}] $inst_name"
}
close $chains

# routing of the touched nets
# Every net whose pins changed loses its wires and is routed again. Nothing is placed, so no
# cell moves and the layers below Metal1 stay as they are.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "respin: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $respin/congestion.rpt
detailed_route -output_drc $respin/drc.rpt -verbose 1
check_antennas -report_file $respin/antenna.txt
drt::check_drc -output_file $respin/drc_check.rpt
check_placement -verbose

# A net that gained loads must stay within the kit's fanout limit. Tie nets are exempt.
foreach net [dict values $touched] {
  set driver [driver_of $net]
  if {$driver eq "" || [string match sg13g2_tie* [[$driver getMaster] getName]]} continue
  if {[loads $net] > $max_fanout} { error "respin: [$net getName] drives [loads $net] pins, over $max_fanout" }
}

set instances_after [llength [$block getInsts]]
puts "respin: instances before $instances_before, after $instances_after"
if {$instances_after != $instances_before} { error "respin: the instance count changed" }

set report [open $respin/cells.txt w]
foreach entry $used {
  lassign $entry name spare
  puts $report "$name [$spare getName] [[$spare getMaster] getName]"
}
close $report

write_db $respin/$top.odb
write_def $respin/$top.def
write_verilog -remove_cells $fill_cells $respin/$top.v

# routed timing, of the whole block and of the paths through the new cells
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $respin/$top.spef
read_spef $respin/$top.spef
set eco_pins {}
foreach entry $used {
  foreach iterm [[lindex $entry 1] getITerms] {
    if {[$iterm isOutputSignal]} { lappend eco_pins [get_pins [[lindex $entry 1] getName]/[[$iterm getMTerm] getName]] }
  }
}
report_checks -path_delay max -through $eco_pins -group_path_count 40 -endpoint_path_count 1 -digits 3 > $respin/eco_setup.txt
report_checks -path_delay min -through $eco_pins -group_path_count 40 -endpoint_path_count 1 -digits 3 > $respin/eco_hold.txt
report_checks -path_delay max -group_path_count 10 -digits 3 > $respin/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $respin/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $respin/drv.txt
set summary [open $respin/timing.txt w]
puts $summary "base $base_timing"
puts $summary [format "respin setup_wns %.3f setup_tns %.3f hold_wns %.3f" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
close $summary
file delete $respin/base.spef
