# cae_top, scan shift mode

# Core period of the speed grade: 8.47 ns, or CORE_PERIOD where it is set (7.14 ns for 140 MHz)
set core_period 8.47
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}

# Both clocks at the tester's rate, still asynchronous to each other
create_clock -name clk -period 40 [get_ports clk]
create_clock -name ring_clk -period 40 [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test ports
# Shift holds the clock gates open, makes each synchronized reset follow its pin and selects the
# scan input of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
# The tester strobes at a quarter of the period on every port.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

set core_inputs [get_ports {pix_in_* fetch_req_ready fetch_rsp_valid fetch_rsp_data* fetch_rsp_last scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set core_outputs [get_ports {pix_out_* fetch_req_valid fetch_req_addr* fetch_req_len* fetch_rsp_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

set ring_inputs [get_ports {ring_in_* scan_in[11]}]
set_input_delay {*}$ring -max 10.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_* scan_out[11]}]
set_output_delay {*}$ring -max 10.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Asynchronous resets
# With test_mode at 1 each reset pin reaches its flops past the synchronizer, so the pin is
# bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring and core crossings
# The tester's two clocks keep no phase, and every crossing is synchronized or handshake-qualified
# as in functional mode: bounded to one core period, with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
