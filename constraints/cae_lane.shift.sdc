# cae_lane, scan shift mode

# Core clock at the tester's rate
create_clock -name clk -period 40 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test ports
# Shift holds the clock gates open and selects the scan input of every flop.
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
set outside [at_mean_arrival clk]

set lane_inputs [get_ports {pix_in_* wr_* seq_swap seq_clear rst_n scan_in*}]
set_input_delay {*}$outside -max 10.0 $lane_inputs
set_input_delay {*}$outside -min 0.0 $lane_inputs

set lane_outputs [get_ports {pix_out_* seq_idle seq_full* seq_error* scan_out*}]
set_output_delay {*}$outside -max 10.0 $lane_outputs
set_output_delay {*}$outside -min 0.0 $lane_outputs
