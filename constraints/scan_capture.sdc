# Mortirolo-BPC scan capture mode

# clocks, both at the tester's shift rate
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Capture keeps the clock gates open and the resets on their pins. scan_en is left free so that both the capture and the first shift cycle are timed.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Every port is timed at 40% of the 40 ns tester period, on the clock of the logic behind it.

# core ports
set core_in [get_ports {coef_data* coef_block* coef_last coef_valid mask_data* mask_last mask_valid cs_ready rst_n}]
set core_out [get_ports {coef_ready mask_ready cs_data* cs_kind* cs_block* cs_last cs_valid}]
set_input_delay {*}$core -max 16.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 16.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

# APB ports
set apb_in [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* presetn}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 16.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 16.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# scan chains, 0 to 6 on clk and 7 on pclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 16.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 16.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$apb -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]
set_input_delay {*}$core -max 16.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb -max 16.0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0.0 -add_delay [get_ports scan_en]

# crossings
# Functional data between the domains still crosses behind synchronizers in test, so the same one-period bound applies.
# It starts at the registers only: scan_en carries a delay on both clocks, and its path is timed against the 40 ns period.
set_max_delay 6.667 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks pclk]
# Same bound for the pclk-to-clk direction.
set_max_delay 6.667 -ignore_clock_latency -from [all_registers -clock pclk] -to [get_clocks clk]
# The chains never cross domains and the tester pulses the clocks apart, so crossings carry no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same for the pclk-to-clk direction.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
