# Clock latency at the port registers, one corner a session (CORNER = slow, typ or fast)
source flow/settings.tcl

# One corner only, because with several loaded OpenSTA mixes their clock arrivals.
set latency_corner $::env(CORNER)
set report_file $::env(REPORT)
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $latency_corner] cell_library sram_corner

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro [list $lane_sram $state_sram $mask_sram] { read_lef $sram_dir/lef/$macro.lef }
read_liberty $platform_dir/lib/$cell_library.lib
foreach macro [list $lane_sram $state_sram $mask_sram] { read_liberty $sram_dir/lib/${macro}_$sram_corner.lib }
read_db $build/final/$top.odb
set ::clock_tree_built 1
read_sdc $sdc_file

# The hand-off views scale the nominal extraction to this corner, and their parasitics are used here.
read_spef $build/views/$top.$latency_corner.spef

# port registers
# A register is a port register when an interface input reaches its data pin or its output
# reaches an interface output. Clocks, resets and test ports are left out, and so are the
# clock gates, whose enables the ports also reach.
set interface_inputs [get_ports {coef_* mask_* cs_ready apb_*} -filter "direction == input"]
set interface_outputs [get_ports {coef_* mask_* cs_* apb_*} -filter "direction == output"]
set port_registers {}
foreach pin [concat [get_fanout -from $interface_inputs -endpoints_only] [get_fanin -to $interface_outputs -startpoints_only]] {
  if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_sequential] || [get_property $cell is_memory]} continue
    if {[string match *gcp* [get_property $cell ref_name]]} continue
    dict set port_registers [get_full_name $cell] $cell
  }
}

# Each latency is midway between the early and the late arrival of the rising edge, so the
# derates of on-chip variation cancel.
proc clock_pin_latency {cell} {
  set pin [get_pins -of_objects $cell -filter "is_clock"]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  expr {($early + $late) / 2.0}
}

set latencies {}
foreach {name cell} $port_registers {
  set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
  set clock [get_name [get_property $clock_pin clocks]]
  dict lappend latencies $clock [clock_pin_latency $cell]
}

set all_latencies {}
foreach clock {clk pclk} {
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} continue
    dict lappend all_latencies $clock [clock_pin_latency $cell]
  }
}

set report [open $report_file w]
puts $report [format "%-5s %-5s %10s %8s %8s %8s %9s %12s" corner clock registers min_ns mean_ns max_ns spread_ns all_mean_ns]
foreach clock {clk pclk} {
  set values [dict get $latencies $clock]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set everything [dict get $all_latencies $clock]
  set all_mean [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}]
  puts $report [format "%-5s %-5s %10d %8.3f %8.3f %8.3f %9.3f %12.3f" $latency_corner $clock \
    [llength $values] $low $mean $high [expr {$high - $low}] $all_mean]
}
close $report
puts [read [open $report_file]]
