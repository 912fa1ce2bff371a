# After the trees: the top's registers moved ahead of the lanes, then setup repair
# Hold waits for the global routes, where each strip tap is delayed to its place first.
source [file dirname [info script]]/clock_ahead.tcl
source [file dirname [info script]]/clock_fanout.tcl

set ::clock_tree_built 1
source $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
