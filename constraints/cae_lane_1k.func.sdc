# cae_lane, functional mode, 1K derivative (118 MHz)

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
# Every port but clock, reset and test is registered on both sides. The budgets are release 1.4's
# in ns, counted from the mean clock arrival at the lane's registers, except the pixel inputs'
# minimum at the slow corner. The derivative's routed tops put that side at -0.069 ns at the
# earliest, and the minimum is the earliest arrival less at least 0.05 ns, so -0.15 ns. An
# output's minimum is the hold that the top asks of the pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Minimum budgets by corner, since the top's registers and the lane's move apart as the trees
# scale with the corner. The sign-off names the corner that it times, and a session of the slow
# corner alone (CORNERS) takes the slow corner's; the flow, which holds both corners in one
# session, takes the fast corner's, where hold binds.
# A minimum already holds the top's hold need and the flat margin, so the flow's repairs, which
# add their own hold margin to every end, see it eased by LANE_PORT_HOLD_CREDIT. The sign-off
# and every single-corner session read the budget itself.
proc minimum {slow fast} {
    if {[info exists ::env(SIGNOFF_ROLE)]} {
        return [expr {$::env(SIGNOFF_ROLE) eq "slow" ? $slow : $fast}]
    }
    if {[info exists ::env(CORNERS)] && $::env(CORNERS) eq "slow"} { return $slow }
    if {[info exists ::env(LANE_PORT_HOLD_CREDIT)] && [info exists ::env(CORNERS)] \
        && [llength $::env(CORNERS)] > 1} {
        return [expr {$fast + $::env(LANE_PORT_HOLD_CREDIT)}]
    }
    return $fast
}

set_input_delay {*}$outside -max 2.8 [get_ports {pix_in_*}]
set_input_delay {*}$outside -min [minimum -0.15 -0.1] [get_ports {pix_in_*}]

set_input_delay {*}$outside -max 2.2 [get_ports {wr_*}]
set_input_delay {*}$outside -min [minimum -0.3 -0.2] [get_ports {wr_*}]

set_input_delay {*}$outside -max 2.5 [get_ports {seq_swap}]
set_input_delay {*}$outside -min -0.1 [get_ports {seq_swap}]

set_input_delay {*}$outside -max 2.5 [get_ports {seq_clear}]
set_input_delay {*}$outside -min -0.1 [get_ports {seq_clear}]

set_output_delay {*}$outside -max 2.8 [get_ports {pix_out_*}]
set_output_delay {*}$outside -min [minimum -0.25 -0.1] [get_ports {pix_out_*}]

set_output_delay {*}$outside -max 3.0 [get_ports {seq_idle}]
set_output_delay {*}$outside -min 0.0 [get_ports {seq_idle}]

set_output_delay {*}$outside -max 3.0 [get_ports {seq_full*}]
set_output_delay {*}$outside -min [minimum -0.3 -0.2] [get_ports {seq_full*}]

set_output_delay {*}$outside -max 3.0 [get_ports {seq_error*}]
set_output_delay {*}$outside -min [minimum -0.3 -0.2] [get_ports {seq_error*}]

# Reset and scan
# rst_n comes from the top's reset synchronizer, whose tree reaches all four lanes, and is timed
# here as a synchronous input. The scan ports run to the top's south edge.
set_input_delay {*}$outside -max 4.2 [get_ports {rst_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n}]

set_input_delay {*}$outside -max 4.8 [get_ports {scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en}]

set_input_delay {*}$outside -max 4.8 [get_ports {scan_in*}]
set_input_delay {*}$outside -min [minimum 0.0 -0.1] [get_ports {scan_in*}]

set_output_delay {*}$outside -max 4.8 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out*}]
