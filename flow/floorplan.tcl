# Floorplan of mortirolo_bpc
source flow/settings.tcl
source flow/scan.tcl
read_views
read_verilog $netlist
link_design $top
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from the utilization rule on the scan-inserted netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# A die of height h and width 3h with margin m has a core of (3h - 2m)(h - 2m).
foreach lib [[ord::get_db] getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} { set row_height [expr {[$row_site getHeight] / double($dbu)}]; break }
}
set margin $core_margin
set die_height [expr {(8 * $margin + sqrt(16 * $margin * $margin + 12 * $core_target)) / 6}]
set margin_x [expr {ceil($margin / $track_x_pitch) * $track_x_pitch}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {round($aspect_ratio * $die_height / $track_x_pitch) * $track_x_pitch}]
set core_width [expr {$die_width - 2 * $margin_x}]
puts [format "floorplan: the rule gives a die of %.2f x %.2f um" $die_width $die_height]

if {[info exists frozen_die]} {
  lassign $frozen_die die_width die_height
  set core_width [expr {$die_width - 2 * $margin_x}]
  set core_height [expr {$die_height - 2 * $margin_y}]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um, utilization %.3f" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

swap_scan_flops

# macros, found by master and instance path
set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set core_y1 [expr {[$core_box yMax] / double($dbu)}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

proc lane_of {name} {
  if {![regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} { error "no lane index in $name" }
  return $lane
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap {value pitch} { expr {floor($value / $pitch + 1e-6) * $pitch} }

lassign [master_size $lane_sram] lane_width lane_height
lassign [master_size $state_sram] state_width state_height
lassign [master_size $mask_sram] mask_width mask_height
set lanes [llength [macros_of $lane_sram]]

# Lane SRAMs form the north strip, pins facing south onto their lane's logic, with equal gaps at the ends.
set channel [expr {($core_width - $lanes * $lane_width) / ($lanes + 1)}]
if {$channel < $min_channel} { error "channel of $channel um is below $min_channel um" }
set lane_y [expr {$core_y0 + [snap [expr {$core_height - $lane_height}] $row_height]}]
set lane_x {}
foreach name [macros_of $lane_sram] {
  set lane [lane_of $name]
  set x [snap [expr {$core_x0 + $channel + $lane * ($lane_width + $channel)}] $track_x_pitch]
  dict set lane_x $lane $x
  place_macro -macro_name $name -location [list $x $lane_y] -orientation R0 -exact
}

# State SRAMs sit below their lane's logic, pins facing north.
set state_y [snap [expr {$lane_y - $macro_halo - $lane_logic_depth - $state_height}] $row_height]
foreach name [macros_of $state_sram] {
  set x [snap [expr {[dict get $lane_x [lane_of $name]] + ($lane_width - $state_width) / 2}] $track_x_pitch]
  place_macro -macro_name $name -location [list $x $state_y] -orientation MX -exact
}

# Mask SRAMs flank the south port field, pins facing north onto the propagator and scaler.
set field_x0 [expr {$core_x0 + $core_width / 3}]
set field_x1 [expr {$core_x0 + 2 * $core_width / 3}]
lassign [macros_of $mask_sram] mask_west mask_east
place_macro -macro_name $mask_west -location [list [snap [expr {$field_x0 - $mask_width}] $track_x_pitch] $core_y0] -orientation MX -exact
place_macro -macro_name $mask_east -location [list [snap $field_x1 $track_x_pitch] $core_y0] -orientation MX -exact
if {$state_y - $macro_halo < $core_y0 + $mask_height + $macro_halo + $min_channel} {
  error "state SRAMs at y $state_y leave no channel above the mask SRAMs"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# The kit needs no tap cells, so the rows are only cut around the macros, which leaves the keep-outs.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Channels between lane SRAMs keep their rows for repeaters, but a soft blockage stops logic from filling them.
for {set lane 0} {$lane < $lanes - 1} {incr lane} {
  set x0 [expr {[dict get $lane_x $lane] + $lane_width + $macro_halo}]
  set x1 [expr {[dict get $lane_x [expr {$lane + 1}]] - $macro_halo}]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round(($lane_y - $macro_halo) * $dbu)}] \
    [expr {round($x1 * $dbu)}] [$core_box yMax]]
  $blockage setSoft
}

# pins
# Every signal pin of mortirolo_bpc stands where release 1.0 had it, so the chip takes a new
# abstract without a change. The table was written once from release 1.0's floorplan, whose pins
# place_pins had put by edge: coefficients and mask in the middle third of the south edge, the code
# stream in the channel between lanes 0 and 1 on the north edge, the rest on the west edge. The
# compact derivative's table keeps those edges and the order along each, and is frozen for its respin.
if {![file exists $pin_table]} { error "floorplan: no pin table $pin_table" }
source $pin_table

save_stage floorplan
