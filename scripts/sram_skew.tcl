# SRAM clock arrival against the capture registers, and the worst setup and hold at both ends of
# every SRAM, at one corner (CORNER = slow, typ or fast) on the final database
source flow/settings.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set corner_name $::env(CORNER)
set report_file $build/$stage/sram_skew_$corner_name.txt
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
foreach file [list $build/$stage/$top.odb $build/$stage/$top.spef] {
  if {![file exists $file]} {
    puts "sram_skew: FAIL, no $file"
    exit 1
  }
}

lassign [dict get $views $corner_name] cells memories
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro [list $lane_sram $state_sram $mask_sram] { read_lef $sram_dir/lef/$macro.lef }
read_liberty $platform_dir/lib/$cells.lib
foreach macro [list $lane_sram $state_sram $mask_sram] { read_liberty $sram_dir/lib/${macro}_$memories.lib }
read_db $build/$stage/$top.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
read_spef $build/$stage/$top.spef

set block [ord::get_db_block]
set faults {}

proc arrival_of {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

proc worst_slack {ends} {
  if {![llength $ends]} { return "" }
  tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]
}

# capture registers: the flops that the macro's outputs reach through buffers, each with the
# distance from the macro pin that it reads (um)
proc capture_pins {macro} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set found {}
  set frontier [lmap iterm [$macro getITerms] {
    expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [list [$iterm getNet] [lrange [$iterm getAvgXY] 1 2]] : [continue]}
  }]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach entry $frontier {
      lassign $entry net origin
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && ![string match sg13g2_*gcp_* [[$inst getMaster] getName]]} {
          lassign [lrange [$load getAvgXY] 1 2] x y
          lassign $origin ox oy
          dict set found [$inst getName] [list "[$inst getName]/CLK" [expr {(abs($x - $ox) + abs($y - $oy)) / double($dbu)}]]
        } elseif {![[$inst getMaster] isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [list [$output getNet] $origin] }
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $found]
}

set out [open $report_file w]
puts $out "corner $corner_name: SRAM clock against the mean of its capture registers, worst slack at each end,\nand the farthest capture register from the pin that it reads"
puts $out [format "%-44s %8s %10s %8s %10s %9s %10s %10s" sram sram_ns capture_ns lead_ns read_setup read_hold input_hold capture_um]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] $inst }
}
foreach name [lsort -dictionary [dict keys $macros]] {
  set inst [dict get $macros $name]
  set master_name [[$inst getMaster] getName]
  set clock_pin [expr {$master_name eq $state_sram ? "B_CLK" : "A_CLK"}]
  set sram_arrival [arrival_of $name/$clock_pin]
  set captures [capture_pins $inst]
  if {![llength $captures]} {
    lappend faults "$name: no capture register found"
    continue
  }
  set capture_mean [expr {[tcl::mathop::+ {*}[lmap capture $captures { arrival_of [lindex $capture 0] }]] / double([llength $captures])}]
  set farthest [tcl::mathfunc::max {*}[lmap capture $captures { lindex $capture 1 }]]
  set lead [expr {$capture_mean - $sram_arrival}]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set read_setup [worst_slack [find_timing_paths -through $outputs -path_delay max -group_path_count 1000 -endpoint_path_count 1]]
  set read_hold [worst_slack [find_timing_paths -through $outputs -path_delay min -group_path_count 1000 -endpoint_path_count 1]]
  set input_hold [worst_slack [find_timing_paths -to $inputs -path_delay min -group_path_count 1000 -endpoint_path_count 1]]
  puts $out [format "%-44s %8.3f %10.3f %8.3f %10s %9s %10s %10.1f" $name $sram_arrival $capture_mean $lead \
    [format %.3f $read_setup] [format %.3f $read_hold] [format %.3f $input_hold] $farthest]
  if {$corner_name eq "slow" && $master_name ne $state_sram && $lead < $sram_clock_lead - $sram_lead_below} {
    lappend faults [format "%s leads its capture registers by %.3f ns, under %.2f" $name $lead [expr {$sram_clock_lead - $sram_lead_below}]]
  }
  if {$corner_name eq "slow" && $read_setup < 0} { lappend faults "$name: read setup slack $read_setup" }
  if {$corner_name eq "fast" && ($read_hold < 0 || $input_hold < 0)} {
    lappend faults "$name: hold slack $read_hold at the read, $input_hold at the inputs"
  }
}
foreach fault $faults { puts $out "FAULT $fault" }
close $out
puts [read [open $report_file]]
if {[llength $faults]} {
  puts "sram_skew: FAIL, [llength $faults] fault(s)"
  exit 1
}
puts "sram_skew: pass"
