# cae_lane, functional mode

# Core clock
create_clock -name clk -period 8.47 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test ports
# Functional mode keeps the clock gates under their enables. scan_en stays free, so that the scan
# paths are timed (and hold-repaired) at the core period.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
# Every port but clock, reset and test is registered on both sides, and the top's side gets
# 3.0 ns of the period in each direction, counted from the mean clock arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set lane_inputs [get_ports {pix_in_* wr_* seq_swap seq_clear}]
set_input_delay {*}$outside -max 3.0 $lane_inputs
set_input_delay {*}$outside -min 0.0 $lane_inputs

set lane_outputs [get_ports {pix_out_* seq_idle seq_full* seq_error*}]
set_output_delay {*}$outside -max 3.0 $lane_outputs
set_output_delay {*}$outside -min 0.0 $lane_outputs

# Reset and scan
# rst_n comes from the top's reset synchronizer and is timed here as a synchronous input.
set_input_delay {*}$outside -max 3.0 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 3.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
