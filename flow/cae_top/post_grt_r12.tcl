# After global routing: the strip taps set again on the global routes, by their delay buffers
# alone, then the repairs that the flow's global-route step would make, hold among them, and
# release 1.0's slew, lane-output and antenna repairs
source [file dirname [info script]]/clock_offsets.tcl

# The constraints pick their reference register near the mean anew, once the taps have moved
source $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing_helper -hold_missed_only
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

source [file dirname [info script]]/post_grt.tcl

# The guides as the detailed router takes them, after every change above
write_guides $::env(RESULTS_DIR)/route.guide
