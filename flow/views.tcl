# Hand-off timing view and parasitics of one corner (VIEW_CORNER = slow, typ or fast)
source flow/settings.tcl

# One corner per session, because with several loaded the fast view takes the slow corner's
# clock-to-output and hides hold misses at the chip level.
set view_corner $::env(VIEW_CORNER)
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.12}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C 1.0}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
lassign [dict get $corners $view_corner] cell_library sram_corner capacitance_scale

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro [list $lane_sram $state_sram $mask_sram] { read_lef $sram_dir/lef/$macro.lef }
read_liberty $platform_dir/lib/$cell_library.lib
foreach macro [list $lane_sram $state_sram $mask_sram] { read_liberty $sram_dir/lib/${macro}_$sram_corner.lib }
read_db $build/final/$top.odb
set ::clock_tree_built 1
file mkdir $build/views

# The model is written from the constraints without their input drivers: with a driving cell on
# the clock port, every arc of the model would carry that cell's delay, and a chip-level timing
# run that reads the model would see hold better than flat timing does. The chip's own drivers
# come from the chip-level constraints.
set source_sdc [open $sdc_file]
set view_sdc_file $build/views/$top.$view_corner.model.sdc
set view_sdc [open $view_sdc_file w]
foreach line [split [read $source_sdc] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} { puts $view_sdc $line }
}
close $source_sdc
close $view_sdc
read_sdc $view_sdc_file

# The kit has one nominal extraction model. The corner files scale its capacitance by the
# spread that the sign-off timing applies at the slow and fast corners.
set nominal [open $build/final/$top.spef]
set text [read $nominal]
close $nominal
set spef_file $build/views/$top.$view_corner.spef
set corner_spef [open $spef_file w]
puts -nonewline $corner_spef [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance_scale PF"]
close $corner_spef
unset text
read_spef $spef_file

write_timing_model -library_name ${top}_$view_corner -cell_name $top $build/views/$top.$view_corner.lib
