# Where respin change 1 will want each of its multiplexers: the mean of the pins of its nets, that is
# the register that it cuts, the descriptor bit that selects it and the loads that move to it (scan
# data and spares stay). The respin takes the free spare nearest to that point.

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc causal_anchor {register select} {
  set points [list [inst_center $register] [inst_center $select]]
  foreach iterm [[[$register findITerm Q] getNet] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    if {[string match spare_* [[$iterm getInst] getName]]} continue
    lappend points [inst_center [$iterm getInst]]
  }
  list [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}] \
    [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
}
