# Tighter target on the paths that respin change 1 lengthens, for the layout stages only. Sign-off's
# constraints do not carry it: the respin itself is timed against the full period.
set reserve_starts [get_pins -of_objects [get_cells -hierarchical $causal_registers] -filter "name == CLK"]
if {[llength $reserve_starts] == 0} { error "respin_reserve: no register matches $causal_registers" }
set_max_delay [expr {[get_property [get_clocks clk] period] - $respin_reserve}] -from $reserve_starts
