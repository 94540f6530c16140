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
# buffers, so no net of the branch is longer than the bound. The router takes a net around a
# macro's Metal1 to Metal4 blockage (one net of 209 um between its pins was routed at 533 um, over
# a state SRAM), so the chain follows the shortest path from the tap to the pin that keeps out of
# every macro's keep-out: a breadth-first search on a 10 um grid, from the pin, that prefers
# straight runs. Buffers stand at equal steps along that path, each step at most 92% of the bound,
# and the tap is the trunk net's pin nearest to the SRAM along such paths. A step of about 370 um
# loads its buffer with about 70 fF, where sg13g2_buf_16 is about 0.03 ns faster than sg13g2_buf_8
# at the slow corner, and lane 2's branch takes four or five of them.
set branch_buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set branch_count 0
set dbu [$block getDbUnitsPerMicron]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# The grid: a cell is free when its centre is at least 2 um outside every keep-out, so that a
# straight run between free centres never enters one.
if {$early_branch_max > 0} {
  set grid_pitch [expr {10 * $dbu}]
  set die [$block getDieArea]
  set grid_x0 [$die xMin]
  set grid_y0 [$die yMin]
  set grid_nx [expr {([$die xMax] - $grid_x0) / $grid_pitch}]
  set grid_ny [expr {([$die yMax] - $grid_y0) / $grid_pitch}]
  set grid_free {}
  set clearance [expr {2 * $dbu}]
  for {set j 0} {$j < $grid_ny} {incr j} {
    set cy [expr {$grid_y0 + $j * $grid_pitch + $grid_pitch / 2}]
    for {set i 0} {$i < $grid_nx} {incr i} {
      set cx [expr {$grid_x0 + $i * $grid_pitch + $grid_pitch / 2}]
      set free 1
      foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$cx > $x0 - $clearance && $cx < $x1 + $clearance && $cy > $y0 - $clearance && $cy < $y1 + $clearance} { set free 0; break }
      }
      lappend grid_free $free
    }
  }
}

proc grid_cell {x y} {
  global grid_x0 grid_y0 grid_pitch grid_nx grid_ny
  set i [expr {min($grid_nx - 1, max(0, ($x - $grid_x0) / $grid_pitch))}]
  set j [expr {min($grid_ny - 1, max(0, ($y - $grid_y0) / $grid_pitch))}]
  expr {$j * $grid_nx + $i}
}

proc cell_centre {cell} {
  global grid_x0 grid_y0 grid_pitch grid_nx
  list [expr {$grid_x0 + ($cell % $grid_nx) * $grid_pitch + $grid_pitch / 2}] \
    [expr {$grid_y0 + ($cell / $grid_nx) * $grid_pitch + $grid_pitch / 2}]
}

# A point inside a keep-out (an SRAM's own clock pin) moves out across the nearest side.
proc out_of_keepouts {x y} {
  global keepouts grid_pitch
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set sides [lsort -integer -index 0 [list [list [expr {$x - $x0}] [expr {$x0 - $grid_pitch}] $y] \
      [list [expr {$x1 - $x}] [expr {$x1 + $grid_pitch}] $y] [list [expr {$y - $y0}] $x [expr {$y0 - $grid_pitch}]] \
      [list [expr {$y1 - $y}] $x [expr {$y1 + $grid_pitch}]]]]
    lassign [lindex $sides 0] gap x y
  }
  list $x $y
}

# grid steps from the pin's cell to every free cell, -1 where unreached
proc distances_from {cell} {
  global grid_nx grid_ny grid_free
  set dist [lrepeat [expr {$grid_nx * $grid_ny}] -1]
  lset dist $cell 0
  set queue [list $cell]
  set head 0
  while {$head < [llength $queue]} {
    set here [lindex $queue $head]
    incr head
    set next [expr {[lindex $dist $here] + 1}]
    set i [expr {$here % $grid_nx}]
    set j [expr {$here / $grid_nx}]
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set ni [expr {$i + $di}]
      set nj [expr {$j + $dj}]
      if {$ni < 0 || $nj < 0 || $ni >= $grid_nx || $nj >= $grid_ny} continue
      set k [expr {$nj * $grid_nx + $ni}]
      if {[lindex $dist $k] >= 0 || ![lindex $grid_free $k]} continue
      lset dist $k $next
      lappend queue $k
    }
  }
  return $dist
}

# The search from each pin, kept for the candidates: the pin, its point outside the keep-outs and
# the grid distances.
proc pin_search {pin} {
  global pin_searches
  set key [iterm_name $pin]
  if {![info exists pin_searches($key)]} {
    lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y
    lassign [out_of_keepouts $pin_x $pin_y] goal_x goal_y
    set pin_searches($key) [list $pin_x $pin_y $goal_x $goal_y [distances_from [grid_cell $goal_x $goal_y]]]
  }
  return $pin_searches($key)
}

# The grid cell where a path from a trunk pin at x y enters the search: the pin's own cell, or where
# a cell pin stands within 2 um of a keep-out, the reached cell nearest to it within two cells.
proc entry_cell {dist x y} {
  global grid_nx grid_ny
  set cell [grid_cell $x $y]
  if {[lindex $dist $cell] >= 0} { return $cell }
  set best ""
  set i [expr {$cell % $grid_nx}]
  set j [expr {$cell / $grid_nx}]
  foreach {di dj} {0 -1 0 1 -1 0 1 0 -1 -1 1 -1 -1 1 1 1 0 -2 0 2 -2 0 2 0} {
    set ni [expr {$i + $di}]
    set nj [expr {$j + $dj}]
    if {$ni < 0 || $nj < 0 || $ni >= $grid_nx || $nj >= $grid_ny} continue
    set k [expr {$nj * $grid_nx + $ni}]
    if {[lindex $dist $k] < 0} continue
    if {$best eq "" || [lindex $dist $k] < [lindex $dist $best]} { set best $k }
  }
  return $best
}

# path length in um from a trunk pin at x y to the SRAM pin, or "" where no path keeps out
proc path_length {pin x y} {
  global dbu
  lassign [pin_search $pin] pin_x pin_y goal_x goal_y dist
  set cell [entry_cell $dist $x $y]
  if {$cell eq ""} { return "" }
  set path [branch_path $pin $x $y]
  expr {[path_total $path] / double($dbu)}
}

# the path as corner points from the tap to the pin, descending the distances, straight where it can
proc branch_path {pin tap_x tap_y} {
  global grid_nx
  lassign [pin_search $pin] pin_x pin_y goal_x goal_y dist
  set cell [entry_cell $dist $tap_x $tap_y]
  set path [list $tap_x $tap_y {*}[cell_centre $cell]]
  set heading ""
  while {[lindex $dist $cell] > 0} {
    set want [expr {[lindex $dist $cell] - 1}]
    set moves {}
    foreach {step name} [list 1 east -1 west $grid_nx north -$grid_nx south] {
      set k [expr {$cell + $step}]
      if {($name eq "east" && $k % $grid_nx == 0) || ($name eq "west" && $cell % $grid_nx == 0)} continue
      if {$k < 0 || $k >= [llength $dist] || [lindex $dist $k] != $want} continue
      if {$name eq $heading} { set moves [linsert $moves 0 [list $k $name]] } else { lappend moves [list $k $name] }
    }
    lassign [lindex $moves 0] next name
    if {$heading ne "" && $name ne $heading} { lappend path {*}[cell_centre $cell] }
    set heading $name
    set cell $next
  }
  lappend path {*}[cell_centre $cell] $goal_x $goal_y $pin_x $pin_y
  return $path
}

proc point_on_path {path length} {
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 eq ""} break
    set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length <= $segment} {
      set fraction [expr {$segment == 0 ? 0.0 : double($length) / $segment}]
      return [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
    }
    set length [expr {$length - $segment}]
  }
  return [lrange $path end-1 end]
}

proc path_total {path} {
  set total 0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 eq ""} break
    incr total [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $total
}

# slow-corner delay of one branch buffer with its wire, for the search below
set branch_buffer_delay 0.12

proc branch_buffers {distance} {
  global early_branch_max
  expr {max(1, int(ceil($distance / (0.92 * $early_branch_max))))}
}

# the trunk net's pin nearest to the SRAM pin along a path that keeps out: distance in um and place
proc nearest_tap {pin net} {
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set distance [path_length $pin $x $y]
    if {$distance eq ""} continue
    if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $x $y] }
  }
  return $nearest
}

proc hang_pin {pin net} {
  global early_branch_max branch_buffer_master branch_count block dbu
  if {$early_branch_max <= 0} {
    $pin connect $net
    return {}
  }
  set nearest [nearest_tap $pin $net]
  if {$nearest eq ""} { error "sram_clocks: no path outside the keep-outs from [$net getName] to [iterm_name $pin]" }
  lassign $nearest distance tap_x tap_y
  set path [branch_path $pin $tap_x $tap_y]
  set total [path_total $path]
  set buffers [branch_buffers [expr {$total / double($dbu)}]]
  set created {}
  set feed $net
  for {set index 0} {$index < $buffers} {incr index} {
    set name sram_clock_buffer_$branch_count
    incr branch_count
    set buffer [odb::dbInst_create $block $branch_buffer_master $name]
    $buffer setLocation {*}[point_on_path $path [expr {round($total * double($index) / $buffers)}]]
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
# tried, and a net is kept only once the lead measured on it is within the bounds. A buffered
# branch grows with its length, so there the estimate adds a typical delay for each buffer.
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
    if {$early_branch_max > 0} {
      # buffered branches: the distance along the path that keeps out of the macros
      set nearest [nearest_tap $pin $net]
      if {$nearest eq ""} continue
      set distance [lindex $nearest 0]
    } else {
      set distance [tcl::mathfunc::min {*}[lmap location $pins {
        lassign $location x y
        expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}
      }]]
    }
    lappend by_distance [list $net $arrival $distance]
  }
  # The stage keeps the lead sram_lead_margin inside the bounds where it can, and within the
  # bounds themselves where no trunk net allows that; sram_clocks.txt says which.
  set kept ""
  set created {}
  foreach margin [list $sram_lead_margin 0.0] {
    if {$kept ne ""} break
    set low [expr {$sram_clock_lead - $sram_lead_below + $margin}]
    set high [expr {$sram_clock_lead + $sram_lead_above - $margin}]
    set branch 0.0
    set tries 0
    foreach candidate [lsort -real -index 2 $by_distance] {
      lassign $candidate net arrival distance
      set expected [expr {$capture_mean - $arrival - $branch}]
      if {$early_branch_max > 0} {
        set expected [expr {$expected - [branch_buffers $distance] * $branch_buffer_delay}]
      }
      if {$expected < $low || $expected > $high} continue
      unhang_pin $pin $created
      set created [hang_pin $pin $net]
      estimate_parasitics -placement
      set lead [expr {$capture_mean - [arrival_of $macro_pin]}]
      puts [format "sram_clocks: %s on %s (%.0f um): lead %.3f ns" $macro_pin [$net getName] $distance $lead]
      if {$lead >= $low && $lead <= $high} {
        set kept $candidate
        set kept_margin $margin
        break
      }
      set branch [expr {[arrival_of $macro_pin] - $arrival}]
      if {$early_branch_max > 0} {
        set branch [expr {$branch - [llength $created] / 2 * $branch_buffer_delay}]
      }
      if {[incr tries] == 40} break
    }
  }
  if {$kept eq ""} {
    foreach candidate [lsort -real -index 2 $by_distance] {
      lassign $candidate net arrival distance
      if {$arrival > $capture_mean - $low} continue
      puts [format "sram_clocks: candidate %s at %.0f um, driver arrival %.3f ns" [$net getName] $distance $arrival]
    }
    error [format "sram_clocks: no trunk net gives %s a lead of %.2f to %.2f ns" $macro_pin $low $high]
  }
  lassign $kept net arrival distance
  set macro_arrival [arrival_of $macro_pin]
  lappend rows [list $macro_pin [$net getName] $distance $macro_arrival [llength $captures] $capture_mean \
    [expr {$capture_mean - $macro_arrival}] [expr {[llength $created] / 2}] $kept_margin]
}

set report [open $build/cts/sram_clocks.txt w]
puts $report [format "%-46s %-28s %8s %8s %8s %10s %7s %7s %9s" sram_clock_pin trunk_net dist_um sram_ns captures capture_ns lead_ns buffers margin_ns]
foreach row $rows {
  lassign $row macro_pin net distance arrival count capture_mean lead buffers margin
  puts $report [format "%-46s %-28s %8.1f %8.3f %8d %10.3f %7.3f %7d %9.2f" $macro_pin $net $distance $arrival $count $capture_mean $lead $buffers $margin]
}
close $report
puts [read [open $build/cts/sram_clocks.txt]]
