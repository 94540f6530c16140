# Clock trees, the scan_en tree and SRAM clock balance, measured on a stage database
source flow/settings.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set report_file $build/$stage/clock_report.txt
# An SRAM clock pin may lie as far from the mean of its capture registers as sign-off lets a port
# register lie from the clock's mean arrival.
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

proc passes_clock {master_name} {
  expr {[is_buffer $master_name] || [string match sg13g2_*gcp_* $master_name]}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Walk the clock network from the port: buffers, inverters and clock gates pass it on, anything
# else is a sink. Every net on the way is held to the kit's fanout limit.
proc walk_clock {port} {
  global block max_fanout faults
  set sinks {}
  set nets [list [[$block findBTerm $port] getNet]]
  set buffers 0
  set widest 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set widest [expr {max($widest, [llength $loads])}]
    if {[llength $loads] > $max_fanout} {
      lappend faults "$port: net [$net getName] drives [llength $loads] pins, over the fanout limit of $max_fanout"
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[passes_clock $master_name]} {
        if {[is_buffer $master_name]} { incr buffers }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  list $sinks $buffers $widest
}

proc latency {iterm} {
  get_property [get_pins [pin_name $iterm]] arrival_max_rise
}

set out [open $report_file w]
puts $out [format "%-6s %6s %8s %7s %9s %9s %9s %7s" clock sinks buffers fanout min_ns mean_ns max_ns skew_ns]
set sram_rows {}
foreach clock {clk pclk} {
  lassign [walk_clock $clock] sinks buffers widest
  if {$buffers == 0 || [llength $sinks] == 0} {
    lappend faults "$clock: no clock tree"
    continue
  }
  set register_latencies {}
  foreach iterm $sinks {
    set master [[$iterm getInst] getMaster]
    set arrival [latency $iterm]
    if {$arrival eq "" || $arrival == 0} {
      lappend faults "$clock: [pin_name $iterm] has no clock arrival"
      continue
    }
    if {[$master isBlock]} {
      lappend sram_rows [list $clock $iterm $arrival]
    } else {
      lappend register_latencies $arrival
    }
  }
  set low [tcl::mathfunc::min {*}$register_latencies]
  set high [tcl::mathfunc::max {*}$register_latencies]
  set mean [expr {[tcl::mathop::+ {*}$register_latencies] / [llength $register_latencies]}]
  puts $out [format "%-6s %6d %8d %7d %9.3f %9.3f %9.3f %7.3f" $clock [llength $sinks] $buffers $widest $low $mean $high [expr {$high - $low}]]
}

# scan_en reaches every scan flop, so it needs a buffer tree within the same fanout limit.
lassign [walk_clock scan_en] sinks buffers widest
puts $out [format "%-6s %6d %8d %7d" scan_en [llength $sinks] $buffers $widest]
if {$buffers == 0} { lappend faults "scan_en: no buffer tree" }

# The read data of an SRAM goes straight into registers, so its clock pin must reach it near their mean.
puts $out ""
puts $out [format "%-52s %9s %9s %9s %9s" sram_clock_pin sram_ns capture capture_ns offset_ns]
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
        if {$clock_pin ne "NULL" && ![string match sg13g2_*gcp_* [[$load_inst getMaster] getName]]} {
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
  set mean [expr {[tcl::mathop::+ {*}$capture_latencies] / [llength $capture_latencies]}]
  set offset [expr {$arrival - $mean}]
  puts $out [format "%-52s %9.3f %9d %9.3f %9.3f" [pin_name $iterm] $arrival [llength $capture_latencies] $mean $offset]
  if {abs($offset) > $sram_offset_limit} {
    lappend faults [format "%s reaches its SRAM %.3f ns away from its capture registers" [pin_name $iterm] $offset]
  }
}

puts $out ""
foreach fault $faults { puts $out "FAULT $fault" }
close $out
puts [read [open $report_file]]
if {[llength $faults]} {
  puts "clock_report: [llength $faults] fault(s)"
  exit 1
}
puts "clock_report: pass"
