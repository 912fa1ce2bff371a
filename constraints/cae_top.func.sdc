# cae_top, functional mode

# Core period of the speed grade: 8.47 ns, or CORE_PERIOD where it is set (7.14 ns for 140 MHz)
set core_period 8.47
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# Register ring clock, asynchronous to clk
create_clock -name ring_clk -period 25 [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test ports
# Functional mode keeps the clock gates under their enables and the reset synchronizers in use.
# scan_en stays free, so that the scan paths are timed (and hold-repaired) at the functional periods.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Pixel in, west edge
set pixel_inputs [get_ports pix_in_*]
set_input_delay {*}$core -max 3.4 $pixel_inputs
set_input_delay {*}$core -min 0.0 $pixel_inputs

# Pixel out, east edge
set pixel_outputs [get_ports pix_out_*]
set_output_delay {*}$core -max 4.2 $pixel_outputs
set_output_delay {*}$core -min 0.0 $pixel_outputs

# Fetch port, north edge
set fetch_inputs [get_ports {fetch_req_ready fetch_rsp_valid fetch_rsp_data* fetch_rsp_last}]
set_input_delay {*}$core -max 3.8 $fetch_inputs
set_input_delay {*}$core -min 0.0 $fetch_inputs
set fetch_outputs [get_ports {fetch_req_valid fetch_req_addr* fetch_req_len* fetch_rsp_ready}]
set_output_delay {*}$core -max 3.8 $fetch_outputs
set_output_delay {*}$core -min 0.0 $fetch_outputs

# Register ring, south edge
set_input_delay {*}$ring -max 12.5 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 12.5 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]

# Scan ports, south edge
# Chain 11 holds the ring_clk flops, every other chain clk flops. In this mode the tester's
# strobe is taken at a quarter of each clock's period, as in shift (2.12 ns at 8.47 ns).
set scan_strobe [format %.2f [expr {$core_period / 4.0}]]
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$core -max $scan_strobe $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$core -max $scan_strobe $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$ring -max 6.25 [get_ports {scan_in[11]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$ring -max 6.25 [get_ports {scan_out[11]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[11]}]

# Asynchronous resets
# Each reset is asserted asynchronously and released through a two-flop synchronizer of its own
# clock, so the pin is bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring and core crossings
# Every path between the clocks ends on a two-flop synchronizer or on hold and snapshot registers
# that load only while their synchronized handshake is idle. Each is bounded to one core period,
# and hold between asynchronous clocks has no meaning.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
