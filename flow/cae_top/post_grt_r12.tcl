# After global routing: the strip taps set again on the global routes, by their delay buffers
# alone, then the repairs that the flow's global-route step would make, hold among them, and
# release 1.0's slew, lane-output and antenna repairs
source [file dirname [info script]]/clock_offsets.tcl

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
