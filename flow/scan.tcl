# Scan flops and chains

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc swap_scan_flops {} {
  global scan_twins
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]
  set plain {}
  foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} { lappend plain $inst }
  }

  foreach inst $plain {
    set name [$inst getName]
    set twin [[ord::get_db] findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins { [$flop findITerm $pin] connect $net }
    [$flop findITerm SCE] connect $scan_enable
    # Until the chains are stitched, the scan input shares the data net, which keeps the flop's function and wire length.
    [$flop findITerm SCD] connect [dict get $pins D]
  }
  puts "scan: [llength $plain] flops swapped to scan flops"
}

# The clock port that reaches a clock pin, through clock gates and buffers.
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set next ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set next [$iterm getNet]; break }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

# Removes the buffers and tie cells that drove a net which nothing reads any more, back to the first shared net.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^sg13g2_(buf|tie)} [[$driver getMaster] getName]]} return
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc register_name {inst} { regsub {\$.*$} [$inst getName] "" }

# Serpentine order over bands of the given height, so that each link is short.
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc stitch_scan_chains {order_file} {
  global clk_chains pclk_chain scan_twins
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scan_masters [dict values $scan_twins]

  # domains, with each synchronizer's second stage held behind its first
  set domain [dict create clk {} pclk {}]
  set by_name {}
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || [string match spare_* [$inst getName]]} continue
    dict set by_name [register_name $inst] $inst
    lappend flops $inst
  }
  set second_stages {}
  foreach inst $flops {
    if {[regexp {^(.*)\.stage1(\\?\[\d+\\?\])?$} [register_name $inst] -> path bit]} {
      set partner "$path.stage2$bit"
      if {![dict exists $by_name $partner]} { error "synchronizer [register_name $inst] has no second stage" }
      dict set second_stages $inst [dict get $by_name $partner]
    }
  }
  set followers [dict values $second_stages]
  foreach inst $flops {
    if {$inst in $followers} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source ni {clk pclk}} { error "[$inst getName] is clocked from '$source'" }
    dict lappend domain $source $inst
  }

  # Chains 0 to 6 split the clk flops into strips by x, counting a synchronizer as two, and chain 7 takes pclk.
  set chains {}
  set core_flops [lsort -integer -index 1 [lmap flop [dict get $domain clk] { list $flop [lindex [$flop getLocation] 0] }]]
  set total [llength $core_flops]
  foreach item $core_flops { if {[dict exists $second_stages [lindex $item 0]]} { incr total } }
  set strips {}
  set counted 0
  foreach item $core_flops {
    set flop [lindex $item 0]
    dict lappend strips [expr {min($clk_chains - 1, $counted * $clk_chains / $total)}] $flop
    incr counted [expr {[dict exists $second_stages $flop] ? 2 : 1}]
  }
  for {set chain 0} {$chain < $clk_chains} {incr chain} {
    dict set chains $chain [serpentine [dict get $strips $chain] [expr {20 * $dbu}]]
  }
  dict set chains $pclk_chain [serpentine [dict get $domain pclk] [expr {20 * $dbu}]]

  # stitch
  set out [open $order_file w]
  puts $out "# chain clock position instance"
  dict for {chain members} $chains {
    set ordered {}
    foreach inst $members {
      lappend ordered $inst
      if {[dict exists $second_stages $inst]} { lappend ordered [dict get $second_stages $inst] }
    }
    set clock [expr {$chain == $pclk_chain ? "pclk" : "clk"}]
    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach inst $ordered {
      set scan_in [$inst findITerm SCD]
      $scan_in disconnect
      $scan_in connect $previous
      set q [$inst findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_${chain}_$position"]
        $q connect $previous
      }
      puts $out "$chain $clock $position [$inst getName]"
      incr position
    }

    # The scan output port is tied low in the netlist until this point, through a port buffer or straight from a tie cell.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$bterm getNet]
    $bterm disconnect
    if {$old_net ne "NULL"} { remove_dead_drivers $old_net }
    $bterm connect $previous
    puts "scan: chain $chain on $clock, [llength $ordered] flops"
  }
  close $out
}
