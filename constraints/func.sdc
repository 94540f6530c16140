# Mortirolo-BPC functional mode

# clocks
create_clock -name clk -period 6.667 [get_ports clk]
create_clock -name pclk -period 25.0 [get_ports pclk]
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

# Scan is off in functional mode, so the clock gates follow their enables and the resets go through their synchronizers.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# coefficients and mask, south edge
# The DWT engine keeps its 120 MHz share of the period (3.3 of 8.333 ns), 2.64 ns of 6.667.
set south_in [get_ports {coef_data* coef_block* coef_last coef_valid mask_data* mask_last mask_valid}]
set south_out [get_ports {coef_ready mask_ready}]
set_input_delay {*}$core -max 2.64 $south_in
set_input_delay {*}$core -min 0.0 $south_in
set_output_delay {*}$core -max 2.64 $south_out
set_output_delay {*}$core -min 0.0 $south_out

# code stream, north edge
# The packetizer keeps its share too (3.75 of 8.333 ns), 3.0 ns of 6.667.
set north_in [get_ports cs_ready]
set north_out [get_ports {cs_data* cs_kind* cs_block* cs_last cs_valid}]
set_input_delay {*}$core -max 3.0 $north_in
set_input_delay {*}$core -min 0.0 $north_in
set_output_delay {*}$core -max 3.0 $north_out
set_output_delay {*}$core -min 0.0 $north_out

# APB, west edge
set apb_in [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 12.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 12.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# test ports at 40% of their clock
set_input_delay {*}$core -max 2.667 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 2.667 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$apb -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]
set_input_delay {*}$core -max 2.667 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$apb -max 10.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$apb -min 0.0 -add_delay [get_ports {scan_en test_mode}]

# crossings and resets
# Configuration and status cross as held data behind a two-flop synchronized request, so one core period bounds the skew between data and request.
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Same bound for the configuration going the other way, into the core.
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The synchronizers settle the crossings, so the two asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same for the pclk-to-clk direction.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The resets are asserted asynchronously and released through their own synchronizers, so they only need a bounded arrival.
set_max_delay 6.667 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Release is retimed by the synchronizers, so a hold check at the reset pins is meaningless.
set_false_path -hold -from [get_ports {rst_n presetn}]
