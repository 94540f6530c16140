# Power grid
source flow/settings.tcl
read_views
read_db $build/floorplan/$top.odb

# supply nets, SRAM pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
# The rails and the Metal5 straps both run horizontally, so narrow Metal4 straps under the TopMetal1 straps join them.
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $strap_m4_width -pitch $strap_tm1_pitch -offset $strap_tm1_offset
add_pdn_stripe -grid core -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset $strap_tm1_offset
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# The SRAMs bring their supplies up on Metal4, so the Metal5 straps cross them and drop vias onto those pins.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
