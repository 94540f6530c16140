# Hand-off constraints of one mode (HANDOFF_MODE) and the abstract, for the database HANDOFF_DB
source flow/settings.tcl
set database $::env(HANDOFF_DB)
set handoff_mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)
file mkdir $out

# Both corners, as the final stage loads them, so that the reference pins chosen for the port
# budgets match the ones in the final constraints.
read_views {slow fast}
read_db $database
set ::clock_tree_built 1

# The mode's constraints source the sign-off helper for the clocks' mean arrival. Written back
# out, they name the chosen reference pin and need nothing else.
read_sdc constraints/$handoff_mode.sdc
write_sdc $out/$top.$handoff_mode.sdc

if {$handoff_mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
}
