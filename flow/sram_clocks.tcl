# Single-port SRAM clocks hung on the clock trunk, sourced by the clock tree stage after the tree
# is built. Needs early_pins (clock pin to SRAM instance) and the settings.

proc arrival_of {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {$arrival eq "" || $arrival == 0} { error "sram_clocks: $pin_name has no clock arrival" }
  return $arrival
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc location_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# capture registers of a macro: the flops that its outputs reach through buffers
proc capture_pins {macro} {
  set found {}
  set frontier [lmap iterm [$macro getITerms] {
    expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
  }]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && ![string match sg13g2_*gcp_* [[$inst getMaster] getName]]} {
          dict set found [$inst getName] $clock_pin
        } elseif {![[$inst getMaster] isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $found]
}

# trunk nets of clk with the arrival at their driver and the places of their pins
estimate_parasitics -placement
set trunk {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set drives_sink 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    } elseif {![string match sg13g2_*gcp_* $master_name]} {
      set drives_sink 1
    }
  }
  set driver [$net getFirstOutput]
  if {$drives_sink || $driver eq "NULL"} continue
  set pins [lmap iterm [$net getITerms] { lrange [$iterm getAvgXY] 1 2 }]
  dict set trunk $net [list [arrival_of [iterm_name $driver]] $pins]
}
if {[dict size $trunk] == 0} { error "sram_clocks: no trunk net without sinks on clk" }

# early branch buffers
# Where the level bounds the early branch, the pin hangs on the trunk net through a chain of
# buffers from the trunk net's nearest pin, so no net of the branch is longer than the bound.
# Buffers stand at equal steps on the straight line to the pin, and the branch's nets are held to
# a quarter under the bound to leave room for the route's detours and legalization.
set branch_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set branch_count 0

proc hang_pin {pin net} {
  global early_branch_max branch_buffer_master branch_count block
  if {$early_branch_max <= 0} {
    $pin connect $net
    return {}
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [location_of [$pin getInst]] pin_x pin_y
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $x $y] }
  }
  lassign $nearest distance tap_x tap_y
  set step [expr {0.75 * $early_branch_max * $dbu}]
  set buffers [expr {max(1, int(ceil($distance / $step)))}]
  set created {}
  set feed $net
  for {set index 0} {$index < $buffers} {incr index} {
    set name sram_clock_buffer_$branch_count
    incr branch_count
    set buffer [odb::dbInst_create $block $branch_buffer_master $name]
    set fraction [expr {double($index) / $buffers}]
    $buffer setLocation [expr {round($tap_x + ($pin_x - $tap_x) * $fraction)}] [expr {round($tap_y + ($pin_y - $tap_y) * $fraction)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set feed [odb::dbNet_create $block ${name}_net]
    $feed setSigType CLOCK
    [$buffer findITerm X] connect $feed
    lappend created $buffer $feed
  }
  $pin connect $feed
  return $created
}

proc unhang_pin {pin created} {
  if {[$pin getNet] ne "NULL"} { $pin disconnect }
  foreach {buffer net} $created {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Each pin takes the nearest trunk net whose arrival, with the branch below the pin, gives a lead
# within the bounds. The branch (the lane SRAM's gate and the wire) is estimated from the last net
# tried, and a net is kept only once the lead measured on it is within the bounds.
set dbu [$block getDbUnitsPerMicron]
set rows {}
dict for {pin macro} $early_pins {
  set captures [capture_pins $macro]
  if {![llength $captures]} { error "sram_clocks: [$macro getName] has no capture register" }
  set capture_mean [expr {[tcl::mathop::+ {*}[lmap capture $captures { arrival_of [iterm_name $capture] }]] / double([llength $captures])}]
  set macro_pin "[$macro getName]/A_CLK"
  lassign [location_of [$pin getInst]] pin_x pin_y
  set by_distance {}
  foreach {net entry} $trunk {
    lassign $entry arrival pins
    set distance [tcl::mathfunc::min {*}[lmap location $pins {
      lassign $location x y
      expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}
    }]]
    lappend by_distance [list $net $arrival $distance]
  }
  set low [expr {$sram_clock_lead - $sram_lead_below}]
  set high [expr {$sram_clock_lead + $sram_lead_above}]
  set branch 0.0
  set kept ""
  set created {}
  set tries 0
  foreach candidate [lsort -real -index 2 $by_distance] {
    lassign $candidate net arrival distance
    set expected [expr {$capture_mean - $arrival - $branch}]
    if {$expected < $low || $expected > $high} continue
    unhang_pin $pin $created
    set created [hang_pin $pin $net]
    estimate_parasitics -placement
    set lead [expr {$capture_mean - [arrival_of $macro_pin]}]
    puts [format "sram_clocks: %s on %s (%.0f um): lead %.3f ns" $macro_pin [$net getName] $distance $lead]
    if {$lead >= $low && $lead <= $high} {
      set kept $candidate
      break
    }
    set branch [expr {[arrival_of $macro_pin] - $arrival}]
    if {[incr tries] == 40} break
  }
  if {$kept eq ""} {
    error [format "sram_clocks: no trunk net gives %s a lead of %.2f to %.2f ns" $macro_pin $low $high]
  }
  lassign $kept net arrival distance
  set macro_arrival [arrival_of $macro_pin]
  lappend rows [list $macro_pin [$net getName] $distance $macro_arrival [llength $captures] $capture_mean \
    [expr {$capture_mean - $macro_arrival}] [expr {[llength $created] / 2}]]
}

set report [open $build/cts/sram_clocks.txt w]
puts $report [format "%-46s %-28s %8s %8s %8s %10s %7s %7s" sram_clock_pin trunk_net dist_um sram_ns captures capture_ns lead_ns buffers]
foreach row $rows {
  lassign $row macro_pin net distance arrival count capture_mean lead buffers
  puts $report [format "%-46s %-28s %8.1f %8.3f %8d %10.3f %7.3f %7d" $macro_pin $net $distance $arrival $count $capture_mean $lead $buffers]
}
close $report
puts [read [open $build/cts/sram_clocks.txt]]
