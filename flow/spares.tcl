# Spare clusters
source flow/settings.tcl
read_views
read_db $build/pdn/$top.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set core_y1 [expr {[$core_box yMax] / double($dbu)}]

# macro keep-outs
set keepouts {}
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { incr cells; continue }
  set box [$inst getBBox]
  lappend keepouts [list \
    [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
    [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}
}

# Lattice points that land on a macro move to the nearest point of its keep-out edge, where the cells they serve are,
# and a cluster width further out, so that the row beside the macro holds the whole cluster.
set sites {}
set row_pitch [expr {$spare_pitch * sqrt(3) / 2}]
set step [expr {$spare_cluster_width / 2 + 2}]
for {set row 0} {$core_y0 + $row * $row_pitch < $core_y1} {incr row} {
  set y [expr {$core_y0 + ($row + 0.5) * $row_pitch}]
  set shift [expr {$row % 2 ? $spare_pitch / 2 : 0}]
  for {set x [expr {$core_x0 + $spare_pitch / 4 + $shift}]} {$x < $core_x1} {set x [expr {$x + $spare_pitch}]} {
    set px $x
    set py [expr {min($y, $core_y1 - 5)}]
    foreach box $keepouts {
      if {![inside $px $py $box]} continue
      lassign $box x0 y0 x1 y1
      set moves [list [list [expr {$px - $x0}] [expr {$x0 - $step}] $py] [list [expr {$x1 - $px}] [expr {$x1 + $step}] $py] \
        [list [expr {$py - $y0}] $px [expr {$y0 - $step}]] [list [expr {$y1 - $py}] $px [expr {$y1 + $step}]]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance px py
    }
    set clear [expr {$px > $core_x0 && $px < $core_x1 - 10 && $py > $core_y0 && $py < $core_y1}]
    foreach box $keepouts { if {[inside $px $py $box]} { set clear 0 } }
    foreach site $sites {
      if {hypot([lindex $site 0] - $px, [lindex $site 1] - $py) < $spare_pitch / 2} { set clear 0; break }
    }
    if {$clear} { lappend sites [list $px $py] }
  }
}

proc row_at {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  set best_distance 1e9
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x * $dbu < [$box xMin] || $x * $dbu > [$box xMax]} continue
    set distance [expr {abs(($y * $dbu) - ([$box yMin] + [$box yMax]) / 2.0)}]
    if {$distance < $best_distance} { set best $row; set best_distance $distance }
  }
  return $best
}

# Where the level asks for it, each site moves to the centre that its cluster will take: inside its
# row and clear of the clusters settled before it, for a cluster of spare_cluster_width. Lattice
# points moved off one macro can land 46 um apart in one row, and the end of a cut row pushes a
# cluster back, so the gaps are then judged from where the clusters will stand.
set settled {}
proc settle_site {x y} {
  global settled spare_cluster_width dbu track_x_pitch
  set row [row_at $x $y]
  if {$row eq ""} { error "no row near spare site $x $y" }
  set box [$row getBBox]
  set site_width [expr {round($track_x_pitch * $dbu)}]
  set width [expr {round($spare_cluster_width * $dbu / $site_width) * $site_width}]
  set place_x [expr {int(round($x * $dbu / $site_width) * $site_width) - $width / 2 / $site_width * $site_width}]
  set place_x [expr {max(min($place_x, [$box xMax] - $width), [$box xMin])}]
  set row_name [$row getName]
  foreach taken [expr {[dict exists $settled $row_name] ? [dict get $settled $row_name] : {}}] {
    lassign $taken taken_x0 taken_x1
    if {$place_x < $taken_x1 && $place_x + $width > $taken_x0} { set place_x $taken_x1 }
  }
  if {$place_x + $width > [$box xMax]} { error "no room in row $row_name for a spare cluster near $x $y" }
  dict lappend settled $row_name [list $place_x [expr {$place_x + $width}]]
  list [expr {($place_x + $width / 2) / double($dbu)}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
if {$spare_site_in_row} {
  set sites [lmap site $sites { settle_site {*}$site }]
}

# Rows that the lattice leaves uncovered, at macro corners and core edges, get a site of their own.
# Sites are kept in buckets of one pitch, so each sample point looks only at its neighbourhood.
proc bucket_key {x y} {
  global spare_pitch
  list [expr {int(floor($x / $spare_pitch))}] [expr {int(floor($y / $spare_pitch))}]
}

proc nearest_site {buckets x y} {
  lassign [bucket_key $x $y] column row
  set nearest 1e9
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
      if {![dict exists $buckets $key]} continue
      foreach site [dict get $buckets $key] {
        set nearest [expr {min($nearest, hypot([lindex $site 0] - $x, [lindex $site 1] - $y))}]
      }
    }
  }
  return $nearest
}

set buckets {}
foreach site $sites { dict lappend buckets [bucket_key {*}$site] $site }
set covered [expr {$spare_reach - $spare_slack}]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  for {set x [expr {[$box xMin] / double($dbu) + 1}]} {$x < [$box xMax] / double($dbu)} {set x [expr {$x + $sample_step}]} {
    if {[nearest_site $buckets $x $y] > $covered} {
      set site [list [expr {max(min($x + $covered / 2, [$box xMax] / double($dbu) - $step), [$box xMin] / double($dbu) + $step)}] $y]
      if {$spare_site_in_row} { set site [settle_site {*}$site] }
      lappend sites $site
      dict lappend buckets [bucket_key {*}$site] $site
      incr added
    }
  }
}

# Cluster size follows from the share of the cells expected after repair and the clock tree.
# The first cells of the list go into every cluster, the next into some.
set expected [expr {$cells * $spare_growth}]
set spares [expr {int(round($spare_share * $expected / (1 - $spare_share)))}]
set base [expr {$spares / [llength $sites]}]
set extra [expr {$spares % [llength $sites]}]
puts "spares: $spares cells in [llength $sites] clusters ($added filling gaps) of $base or [expr {$base + 1}], for $cells cells now and [expr {round($expected)}] expected"

# The register file is placed beside the APB pins, so spare flops within reach of their centre take pclk.
set clk_net [[$block findBTerm clk] getNet]
set pclk_net [[$block findBTerm pclk] getNet]
set apb_x {}
set apb_y {}
foreach bterm [$block getBTerms] {
  if {![string match apb_* [$bterm getName]]} continue
  lassign [$bterm getFirstPinLocation] placed pin_x pin_y
  if {$placed} {
    lappend apb_x [expr {$pin_x / double($dbu)}]
    lappend apb_y [expr {$pin_y / double($dbu)}]
  }
}
set apb_centre_x [expr {[tcl::mathop::+ {*}$apb_x] / [llength $apb_x]}]
set apb_centre_y [expr {[tcl::mathop::+ {*}$apb_y] / [llength $apb_y]}]

# clusters
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set site_width [expr {round($track_x_pitch * $dbu)}]
set occupied {}
set cluster 0
foreach site $sites {
  lassign $site x y
  set row [row_at $x $y]
  if {$row eq ""} { error "no row near spare site $x $y" }
  set row_box [$row getBBox]
  set place_x [expr {int(round($x * $dbu / $site_width) * $site_width)}]
  set orient [$row getOrient]
  set count [expr {$base + ($cluster < $extra ? 1 : 0)}]

  set tie [odb::dbInst_create $block $tie_master spare_tie_$cluster]
  set tie_net [odb::dbNet_create $block spare_low_$cluster]
  [$tie findITerm L_LO] connect $tie_net
  set members [list $tie]
  for {set index 0} {$index < $count} {incr index} {
    set cell [lindex $spare_cells [expr {$index % [llength $spare_cells]}]]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] spare_${cluster}_$index]
    # Every input is tied low, which also holds a spare flop in reset, so it never toggles.
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $tie_net }
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set beside_registers [expr {hypot($x - $apb_centre_x, $y - $apb_centre_y) < $pclk_reach}]
      $clock_pin disconnect
      $clock_pin connect [expr {$beside_registers ? $pclk_net : $clk_net}]
    }
    lappend members $inst
  }

  # keep the cluster inside its row and clear of clusters placed before it
  set width 0
  foreach inst $members { incr width [[$inst getMaster] getWidth] }
  set place_x [expr {$place_x - $width / 2 / $site_width * $site_width}]
  set place_x [expr {max(min($place_x, [$row_box xMax] - $width), [$row_box xMin])}]
  set row_name [$row getName]
  foreach taken [expr {[dict exists $occupied $row_name] ? [dict get $occupied $row_name] : {}}] {
    lassign $taken taken_x0 taken_x1
    if {$place_x < $taken_x1 && $place_x + $width > $taken_x0} { set place_x $taken_x1 }
  }
  if {$place_x + $width > [$row_box xMax]} { error "no room in row $row_name for spare cluster $cluster" }
  dict lappend occupied $row_name [list $place_x [expr {$place_x + $width}]]

  foreach inst $members {
    $inst setOrient $orient
    $inst setLocation $place_x [$row_box yMin]
    $inst setPlacementStatus FIRM
    set place_x [expr {$place_x + [[$inst getMaster] getWidth]}]
  }
  incr cluster
}
global_connect

file mkdir $build/spares
set report [open $build/spares/sites.txt w]
foreach site $sites { puts $report [format "%.2f %.2f" {*}$site] }
close $report
save_stage spares
