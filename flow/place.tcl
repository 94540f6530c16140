# Placement
source flow/settings.tcl
source flow/scan.tcl
read_views
read_db $build/spares/$top.odb
read_sdc $sdc_file
source flow/respin_reserve.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
file mkdir $build/place

# Spare gates and their tie nets stay as built. Spare flops get no dont_touch, which the clock tree builder refuses on a sink.
set_dont_touch [get_nets spare_low_*]
foreach inst [get_cells spare_*] {
  if {[get_property [get_lib_cells -of_objects $inst] name] ne "sg13g2_sdfrbpq_1"} { set_dont_touch $inst }
}

# lane regions
# Each lane's region is its column between the middles of the channels beside its block SRAM (the core
# edge at the ends), from that SRAM's halo down to the mask SRAMs' halo, so its state SRAM lies inside.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set lane_boxes {}
set south_top [$core yMin]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq $lane_sram && [regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    dict set lane_boxes $lane [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$master eq $mask_sram} { set south_top [expr {max($south_top, [$box yMax] + $halo)}] }
}

# The middle of every channel stays free for repeaters and the units that serve all lanes.
set free [expr {round($min_channel * $dbu / 2)}]
set lane_regions_file [open $build/place/lane_regions.txt w]
puts $lane_regions_file "# lane x0 y0 x1 y1 (um)"
set region_boxes {}
foreach lane [lsort -integer [dict keys $lane_boxes]] {
  lassign [dict get $lane_boxes $lane] x0 y0 x1 y1
  set west [expr {$lane - 1}]
  set east [expr {$lane + 1}]
  set left [expr {[dict exists $lane_boxes $west] ? ([lindex [dict get $lane_boxes $west] 2] + $x0) / 2 + $free : [$core xMin]}]
  set right [expr {[dict exists $lane_boxes $east] ? ($x1 + [lindex [dict get $lane_boxes $east] 0]) / 2 - $free : [$core xMax]}]
  dict set region_boxes $lane [list $left $south_top $right [expr {$y0 - $halo}]]
  puts $lane_regions_file [format "%d %.2f %.2f %.2f %.2f" $lane {*}[lmap value [dict get $region_boxes $lane] { expr {$value / double($dbu)} }]]
}
close $lane_regions_file

# The placer keeps every cell outside a group out of its region, whatever the region type, so a
# lane's flat logic must join its group too. It takes the lane of most of its neighbours, wave by
# wave from the registers, which keep their RTL names.
if {$lane_regions} {
  set lane_of {}
  set unnamed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED}} continue
    set name [$inst getName]
    if {[regexp {^g_lane\\?\[(\d+)\\?\]\.} $name -> lane]} {
      dict set lane_of $inst $lane
    } elseif {[string first . $name] >= 0} {
      dict set lane_of $inst other
    } else {
      lappend unnamed $inst
    }
  }

  # Nets of more than 32 pins (clock, scan enable, resets) join units without belonging to one.
  set net_cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > 32} continue
    dict set net_cells $net [lmap iterm $iterms { $iterm getInst }]
  }

  while {[llength $unnamed]} {
    set found {}
    set left_over {}
    foreach inst $unnamed {
      set votes {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $net_cells $net]} continue
        set labels {}
        foreach cell [dict get $net_cells $net] {
          if {[dict exists $lane_of $cell]} { lappend labels [dict get $lane_of $cell] }
        }
        foreach label $labels {
          set vote [expr {[dict exists $votes $label] ? [dict get $votes $label] : 0.0}]
          dict set votes $label [expr {$vote + 1.0 / [llength $labels]}]
        }
      }
      if {[dict size $votes]} {
        lappend found $inst [lindex [lsort -real -decreasing -stride 2 -index 1 $votes] 0]
      } else {
        lappend left_over $inst
      }
    }
    if {![llength $found]} break
    dict for {inst label} $found { dict set lane_of $inst $label }
    set unnamed $left_over
  }

  dict for {lane box} $region_boxes {
    set region [odb::dbRegion_create $block lane_$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region lane_$lane]
    dict for {inst label} $lane_of {
      if {$label eq $lane} { $group addInst $inst }
    }
    puts "lane regions: lane $lane holds [llength [$group getInsts]] cells"
  }
}

# Cells in the fan-in cones of the named registers, back to the registers, macros and ports that
# feed them, get padding.
if {$cone_padding_sites > 0} {
  set cone_cells {}
  set frontier {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL"} continue
    foreach pattern $cone_padding_patterns {
      if {![string match $pattern [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} { lappend frontier [$iterm getNet] }
      }
      break
    }
  }
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock] || [dict exists $cone_cells [$inst getName]]} continue
    dict set cone_cells [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend frontier [$iterm getNet] }
    }
  }
  set_placement_padding -instances [dict values $cone_cells] -left $cone_padding_sites -right $cone_padding_sites
  puts "place: [dict size $cone_cells] cells in the padded cones, $cone_padding_sites site(s) each side"
}
global_placement -timing_driven -density $place_density

# Repair and clock tree buffers join no group, so the groups end with global placement, to avoid
# pushing those buffers out of the lanes that they serve.
if {$lane_regions} {
  foreach group [$block getGroups] {
    set region [$group getRegion]
    set outside 0
    lassign [dict get $region_boxes [string map {lane_ {}} [$group getName]]] x0 y0 x1 y1
    foreach inst [$group getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} { incr outside }
    }
    puts "lane regions: [$group getName], $outside cells outside after global placement"
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

# change 1 spares
# Every register that respin change 1 cuts gets spare multiplexers of one cluster a lane at the point
# where the change will want them, so the change's multiplexers stay within a few microns of their
# nets. The routing stage moves them again once repair has settled the loads.
source flow/causal_spares.tcl
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set mux_master [[ord::get_db] findMaster $causal_spare]
set cluster [llength [get_cells spare_tie_*]]
set causal_by_lane {}
foreach register [get_cells -hierarchical $causal_registers] {
  regexp {g_lane\\?\[(\d+)\\?\]} [get_full_name $register] -> lane
  dict lappend causal_by_lane $lane [$block findInst [get_full_name $register]]
}
set select_of {}
foreach register [get_cells -hierarchical $causal_select] {
  set name [get_full_name $register]
  if {[regexp [format {g_lane\\?\[(\d+)\\?\].*\\?\[%d\\?\]$} $causal_select_bit] [lindex [split $name {$}] 0] -> lane]} {
    dict set select_of $lane [$block findInst $name]
  }
}

# The select bit has no load of its own in the base, so global placement leaves its register
# anywhere, up to 700 um from the coder. It moves beside the registers that the change cuts, which
# keeps the select net of the change short.
dict for {lane select} $select_of {
  set points [lmap register [dict get $causal_by_lane $lane] { inst_center $register }]
  $select setLocation [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}] \
    [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
}

set causal_file [open $build/place/causal_spares.txt w]
foreach lane [lsort -integer [dict keys $causal_by_lane]] {
  if {![dict exists $select_of $lane]} { error "place: no select register of change 1 in lane $lane" }
  set select [dict get $select_of $lane]
  set tie [odb::dbInst_create $block $tie_master spare_tie_$cluster]
  set tie_net [odb::dbNet_create $block spare_low_$cluster]
  [$tie findITerm L_LO] connect $tie_net
  set index 0
  foreach register [dict get $causal_by_lane $lane] {
    lassign [causal_anchor $register $select] x y
    set spares {}
    for {set copy 0} {$copy < $causal_spares_each} {incr copy} {
      set mux [odb::dbInst_create $block $mux_master spare_${cluster}_$index]
      foreach iterm [$mux getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
      }
      $mux setLocation $x $y
      $mux setPlacementStatus PLACED
      set_dont_touch [get_cells spare_${cluster}_$index]
      lappend spares [$mux getName]
      incr index
    }
    puts $causal_file [list [$register getName] [$select getName] {*}$spares]
  }
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set_dont_touch [get_cells spare_tie_$cluster]
  set_dont_touch [get_nets spare_low_$cluster]
  puts "place: lane $lane, spare cluster $cluster holds $index [$mux_master getName] for respin change 1"
  incr cluster
}
close $causal_file

global_connect

# Each lane SRAM's own clock gate goes to the macro's clock pin, below the keep-out, so the early
# clock branch from the gate to the macro stays a few microns long.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_sram} continue
  set clock_pin [$inst findITerm A_CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_*gcp_* [[[$driver getInst] getMaster] getName]]} {
    error "place: [$inst getName] is not clocked through a gate of its own"
  }
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  [$driver getInst] setLocation $pin_x [expr {[[$inst getBBox] yMin] - $halo - 2 * $row_height}]
}

stitch_scan_chains $build/place/scan_chains.txt

# Every net, scan_en and the resets included, is held to the kit's fanout limit, which builds their buffer trees here.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $build/place/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build/place/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place/drv.txt
report_design_area > $build/place/area.txt
set summary [open $build/place/timing.txt w]
puts $summary [format "setup_wns %.3f" [worst_slack -max]]
puts $summary [format "setup_tns %.3f" [total_negative_slack -max]]
puts $summary [format "hold_wns %.3f" [worst_slack -min]]
close $summary

# CI holds every endpoint constrained and every supply pin on its net.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $build/place/check_setup.txt
set unpowered [open $build/place/unpowered.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts $unpowered "[$inst getName] [[$iterm getMTerm] getName]"
    }
  }
}
close $unpowered

# the netlist for the equivalence check
save_stage place
write_verilog $build/place/$top.v
