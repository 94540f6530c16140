# gatesyn script: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count $threads

# libraries, slow corner, SRAMs last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Scan flops are swapped in after the floorplan, so synthesis maps to plain flops only.
# The clock gates stay as instantiated in the wrappers, and no new ones are inferred.
set_dont_use {
  sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate* sg13g2_fill_* sg13g2_decap_*
}
set_clock_gating -off

# Register names must survive for sign-off and for the respin's named points.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# A second run keeps the units apart, only to count their cells.
if {[info exists ::env(SYNTH_KEEP_UNITS)]} {
  set_keep_hierarchy {bpc_lane bpc_scaler bpc_mask_prop bpc_merge bpc_regs bpc_core_regs}
}

read_rtl -top mortirolo_bpc {*}$rtl_files
read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc_file] $sdc_file

synthesize -stages $out_dir/stages

write_netlist $out_dir/mortirolo_bpc.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
