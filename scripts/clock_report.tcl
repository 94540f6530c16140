# Clock trees, clock gates, spare flops, the scan_en tree, SRAM clock balance and early branches, measured on a stage database
source flow/settings.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set report_file $build/$stage/clock_report.txt
# A two-port SRAM clock pin may lie as far from the mean of its capture registers as sign-off lets a
# port register lie from the clock's mean arrival. A single-port SRAM must lead its capture registers
# by the clock tree's SRAM clock lead, within its bounds.
set sram_offset_limit 0.3

if {![file exists $build/$stage/$top.odb]} {
  puts "clock_report: no database $build/$stage/$top.odb"
  exit 1
}
read_views
read_db $build/$stage/$top.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
if {[file exists $build/$stage/$top.spef]} {
  read_spef $build/$stage/$top.spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set faults {}

proc is_buffer {master_name} {
  expr {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]}
}

proc is_clock_gate {master_name} {
  string match sg13g2_*gcp_* $master_name
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc plain {name} {
  string map {\\ ""} $name
}

# Walk the clock network from the port. Buffers, inverters and the clock pins of clock gates pass it
# on, anything else is a sink. Each sink keeps its depth in stages and the innermost gate above it,
# and each gate its own depth and the gate above it. Every net on the way is held to the kit's
# fanout limit.
proc walk_clock {port} {
  global block max_fanout faults gates
  set sinks {}
  set queue [list [list [[$block findBTerm $port] getNet] 0 ""]]
  set buffers 0
  set widest 0
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth gate
    set queue [lrange $queue 1 end]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set widest [expr {max($widest, [llength $loads])}]
    if {[llength $loads] > $max_fanout} {
      lappend faults "$port: net [$net getName] drives [llength $loads] pins, over the fanout limit of $max_fanout"
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set passes [is_buffer $master_name]
      set next_gate $gate
      if {[is_clock_gate $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set passes 1
        set next_gate [$inst getName]
        dict set gates $next_gate [dict create clock $port pin $iterm depth $depth parent $gate]
      } elseif {$passes} {
        incr buffers
      }
      if {!$passes} {
        lappend sinks [list $iterm $depth $gate]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$depth + 1}] $next_gate]
        }
      }
    }
  }
  list $sinks $buffers $widest
}

proc latency {iterm} {
  get_property [get_pins [pin_name $iterm]] arrival_max_rise
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# clock trees
set gates {}
set gate_sinks {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_\d+$} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    dict set spare_flops [$inst getName] ""
  }
}

set out [open $report_file w]
puts $out [format "%-6s %6s %8s %6s %7s %7s %9s %9s %9s %7s" \
  clock sinks buffers gates fanout levels min_ns mean_ns max_ns skew_ns]
set sram_rows {}
foreach clock {clk pclk} {
  set gates_before [dict size $gates]
  lassign [walk_clock $clock] sinks buffers widest
  if {$buffers == 0 || [llength $sinks] == 0} {
    lappend faults "$clock: no clock tree"
    continue
  }
  set register_latencies {}
  set depths {}
  foreach sink $sinks {
    lassign $sink iterm depth gate
    set inst [$iterm getInst]
    set arrival [latency $iterm]
    if {$arrival eq "" || $arrival == 0} {
      lappend faults "$clock: [pin_name $iterm] has no clock arrival"
      continue
    }
    lappend depths $depth
    if {[[$inst getMaster] isBlock]} {
      lappend sram_rows [list $clock $iterm $arrival]
    } else {
      lappend register_latencies $arrival
    }

    # every gate above the sink counts it
    for {set above $gate} {$above ne ""} {set above [dict get $gates $above parent]} {
      dict lappend gate_sinks $above [list $arrival [expr {$depth - [dict get $gates $above depth] - 1}]]
    }

    # Spare flops must stay on leaves that are clocked in every cycle, because a respin flop takes
    # the nearest leaf as it stands.
    if {[dict exists $spare_flops [$inst getName]]} {
      dict set spare_flops [$inst getName] $clock
      if {$gate ne ""} {
        lappend faults "spare flop [$inst getName] is clocked through the clock gate [plain $gate]"
      }
    }
  }
  set low [tcl::mathfunc::min {*}$register_latencies]
  set high [tcl::mathfunc::max {*}$register_latencies]
  set levels "[tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]"
  puts $out [format "%-6s %6d %8d %6d %7d %7s %9.3f %9.3f %9.3f %7.3f" $clock [llength $sinks] $buffers \
    [expr {[dict size $gates] - $gates_before}] $widest $levels $low [mean $register_latencies] $high [expr {$high - $low}]]
}

# scan_en reaches every scan flop, so it needs a buffer tree within the same fanout limit.
lassign [walk_clock scan_en] sinks buffers widest
puts $out [format "%-6s %6d %8d %6s %7d" scan_en [llength $sinks] $buffers "" $widest]
if {$buffers == 0} { lappend faults "scan_en: no buffer tree" }

# spare flops
set spares_by_clock {}
dict for {name clock} $spare_flops {
  if {$clock eq ""} {
    lappend faults "spare flop $name is on no clock tree"
  } else {
    dict incr spares_by_clock $clock
  }
}
if {[dict size $spare_flops] == 0} {
  lappend faults "no spare flops found (instances spare_N_M with a clock pin)"
}
puts $out ""
puts $out "spare flops checked: [dict size $spare_flops] ([join [lmap {clock count} $spares_by_clock { string cat "$clock $count" }] {, }])"

# Clock gates. The subtree delay is the mean arrival at the sinks below a gate less the arrival at
# its clock pin, which is the time an enable path loses against a flop-to-flop path.
set rows {}
dict for {name gate} $gates {
  set pin_arrival [latency [dict get $gate pin]]
  if {$pin_arrival eq "" || $pin_arrival == 0} {
    lappend faults "clock gate [plain $name] has no clock arrival"
    continue
  }
  if {![dict exists $gate_sinks $name]} {
    lappend faults "clock gate [plain $name] drives no sink"
    continue
  }
  set below [dict get $gate_sinks $name]
  set sink_mean [mean [lmap item $below { lindex $item 0 }]]
  set depths [lmap item $below { lindex $item 1 }]
  set nested [llength [lmap {other entry} $gates { expr {[dict get $entry parent] eq $name ? $other : [continue]} }]]
  set parent [expr {[dict get $gate parent] eq "" ? "-" : [plain [dict get $gate parent]]}]
  set kind [regsub -all {\[\d+\]} [regsub {\.u_icg$} [plain $name] ""] {[*]}]
  lappend rows [list [plain $name] $kind [dict get $gate clock] [llength $below] $nested \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] $pin_arrival $sink_mean \
    [expr {$sink_mean - $pin_arrival}] $parent]
}
set rows [lsort -real -decreasing -index 9 $rows]

set gate_format "%-58s %-5s %6s %6s %7s %8s %9s %10s %s"
set gate_file $build/$stage/clock_gates.txt
set detail [open $gate_file w]
puts $detail [format $gate_format gate clock sinks nested depth clk_ns sinks_ns subtree_ns parent]
foreach row $rows {
  lassign $row name kind clock count nested low high pin_arrival sink_mean subtree parent
  puts $detail [format $gate_format $name $clock $count $nested $low-$high \
    [format %.3f $pin_arrival] [format %.3f $sink_mean] [format %.3f $subtree] $parent]
}
close $detail

puts $out ""
puts $out [format "%-48s %5s %11s %7s %9s %14s" gate_kind gates sinks depth clk_ns subtree_max_ns]
set kinds {}
foreach row $rows { dict lappend kinds [lindex $row 1] $row }
foreach kind [lsort [dict keys $kinds]] {
  set group [dict get $kinds $kind]
  set counts [lmap row $group { lindex $row 3 }]
  set arrivals [lmap row $group { lindex $row 7 }]
  puts $out [format "%-48s %5d %11s %7s %9s %14.3f" $kind [llength $group] \
    "[tcl::mathfunc::min {*}$counts]-[tcl::mathfunc::max {*}$counts]" \
    "[tcl::mathfunc::min {*}[lmap row $group { lindex $row 5 }]]-[tcl::mathfunc::max {*}[lmap row $group { lindex $row 6 }]]" \
    [format "%.2f-%.2f" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]] \
    [tcl::mathfunc::max {*}[lmap row $group { lindex $row 9 }]]]
}
set worst_gates 5
puts $out ""
puts $out "largest subtree delays (all [llength $rows] gates in [file tail $gate_file])"
puts $out [format $gate_format gate clock sinks nested depth clk_ns sinks_ns subtree_ns parent]
foreach row [lrange $rows 0 [expr {$worst_gates - 1}]] {
  lassign $row name kind clock count nested low high pin_arrival sink_mean subtree parent
  puts $out [format $gate_format $name $clock $count $nested $low-$high \
    [format %.3f $pin_arrival] [format %.3f $sink_mean] [format %.3f $subtree] $parent]
}

# The read data of an SRAM goes straight into registers. A two-port SRAM is clocked with them, and a
# single-port SRAM ahead of them, from a trunk net that clocks no register (its early branch).
set branch_rows {}
puts $out ""
puts $out [format "%-52s %9s %9s %9s %9s %s" sram_clock_pin sram_ns capture capture_ns offset_ns early_branch]
foreach row $sram_rows {
  lassign $row clock iterm arrival
  set inst [$iterm getInst]
  set captures {}
  set frontier {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
  }
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        set clock_pin [$load_inst findITerm CLK]
        if {$clock_pin ne "NULL" && ![is_clock_gate [[$load_inst getMaster] getName]]} {
          dict set captures [$load_inst getName] $clock_pin
        } elseif {![[$load_inst getMaster] isBlock]} {
          foreach output [$load_inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set frontier $next
  }
  if {[dict size $captures] == 0} {
    lappend faults "[pin_name $iterm]: no capture register found"
    continue
  }
  set capture_latencies [lmap clock_pin [dict values $captures] { latency $clock_pin }]
  set capture_mean [mean $capture_latencies]
  set offset [expr {$arrival - $capture_mean}]
  set single_port [expr {[[$inst getMaster] getName] in [list $lane_sram $mask_sram]}]
  set branch "-"
  if {$single_port} {
    # Climb to the trunk net through the branch buffers and the lane SRAM's own gate, which are
    # the cells whose output net has a single load.
    set net [$iterm getNet]
    set tap $iterm
    set branch_nets {}
    set buffers 0
    while {[llength [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]] == 1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set driver_inst [$driver getInst]
      set driver_master [[$driver_inst getMaster] getName]
      if {[is_clock_gate $driver_master]} {
        set tap [$driver_inst findITerm CLK]
      } elseif {[is_buffer $driver_master]} {
        set tap [lindex [lmap input [$driver_inst getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }] 0]
        incr buffers
      } else {
        break
      }
      set branch_nets [linsert $branch_nets 0 $net]
      set net [$tap getNet]
    }
    lappend branch_rows [list [plain [$inst getName]] $net $tap $buffers $branch_nets]
    set branch [$net getName]
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      set load_master [[$load_inst getMaster] getName]
      if {[$load isInputSignal] && ![is_buffer $load_master] && ![is_clock_gate $load_master] && ![[$load_inst getMaster] isBlock]} {
        lappend faults "[pin_name $load] is clocked from the early branch [plain $branch] of [plain [$inst getName]]"
      }
    }
  }
  puts $out [format "%-52s %9.3f %9d %9.3f %9.3f %s" [pin_name $iterm] $arrival [llength $capture_latencies] $capture_mean $offset [plain $branch]]
  if {$single_port && -$offset < $sram_clock_lead - $sram_lead_below} {
    lappend faults [format "%s leads its capture registers by %.3f ns, under %.2f" [pin_name $iterm] [expr {-$offset}] [expr {$sram_clock_lead - $sram_lead_below}]]
  } elseif {!$single_port && abs($offset) > $sram_offset_limit} {
    lappend faults [format "%s reaches its SRAM %.3f ns away from its capture registers" [pin_name $iterm] $offset]
  }
}

# Early branches. Every net below the tap, and the tap stub to the trunk net's nearest other pin,
# is held to the level's bound. Where the SRAM or its gate sits on the trunk net itself, the whole
# trunk net is the branch.
set bound [expr {[info exists ::env(EARLY_BRANCH_MAX)] ? $::env(EARLY_BRANCH_MAX) : $early_branch_max}]
set dbu [$block getDbUnitsPerMicron]

proc pin_places {net} {
  set places [lmap iterm [$net getITerms] { list $iterm {*}[lrange [$iterm getAvgXY] 1 2] }]
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend places [list $bterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $places
}

# routed length, or the half-perimeter of the pins for a net without wire
proc net_length {net} {
  global dbu
  set wire [$net getWire]
  if {$wire ne "NULL" && [$wire getLength] > 0} {
    return [list [expr {[$wire getLength] / double($dbu)}] wire]
  }
  set xs [lmap place [pin_places $net] { lindex $place 1 }]
  set ys [lmap place [pin_places $net] { lindex $place 2 }]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  list [expr {$span / double($dbu)}] pins
}

set branch_format "%-42s %-24s %8s %7s %10s %s"
set branch_lines [list [expr {$bound > 0 ? "early branches, bound $bound um" : "early branches, unbounded"}] \
  [format $branch_format sram trunk_net stub_um buffers longest_um branch_nets_um]]
foreach row [lsort -dictionary -index 0 $branch_rows] {
  lassign $row sram trunk tap buffers branch_nets
  lassign [lrange [$tap getAvgXY] 1 2] tap_x tap_y
  set stub [tcl::mathfunc::min {*}[lmap place [pin_places $trunk] {
    lassign $place pin x y
    expr {$pin eq $tap ? [continue] : (abs($x - $tap_x) + abs($y - $tap_y)) / double($dbu)}
  }]]
  if {$bound > 0 && $stub > $bound} {
    lappend faults [format "early branch of %s: tap stub %.1f um from %s to the nearest pin of %s, over %s um" \
      $sram $stub [plain [pin_name $tap]] [plain [$trunk getName]] $bound]
  }

  set measured {}
  if {$buffers == 0} {
    lappend measured [list $trunk trunk]
  }
  foreach net $branch_nets { lappend measured [list $net ""] }
  set lengths {}
  set longest 0.0
  foreach item $measured {
    lassign $item net role
    lassign [net_length $net] length source
    set longest [expr {max($longest, $length)}]
    set notes {}
    if {$role eq "trunk"} { lappend notes trunk }
    if {$source eq "pins"} { lappend notes "half-perimeter, no wire" }
    lappend lengths [expr {[llength $notes] ? [format "%.1f (%s)" $length [join $notes ", "]] : [format %.1f $length]}]
    if {$bound > 0 && $length > $bound} {
      lappend faults [format "early branch of %s: %snet %s has %.1f um of clock wire, over %s um" \
        $sram [expr {$role eq "trunk" ? "trunk " : ""}] [plain [$net getName]] $length $bound]
    }
  }
  lappend branch_lines [format $branch_format $sram [plain [$trunk getName]] [format %.1f $stub] $buffers \
    [format %.1f $longest] [join $lengths " "]]
}
set branch_file [open $build/$stage/early_branches.txt w]
puts $branch_file [join $branch_lines \n]
close $branch_file
puts $out ""
puts $out [join $branch_lines \n]

puts $out ""
foreach fault $faults { puts $out "FAULT $fault" }
close $out
puts [read [open $report_file]]
if {[llength $faults]} {
  puts "clock_report: FAIL, [llength $faults] fault(s)"
  exit 1
}
puts "clock_report: pass"
