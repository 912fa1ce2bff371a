# Timing repair behind the clock tree
# Port budgets count from the mean clock arrival at the registers, which only the built tree
# gives, so the design's constraints are read again before setup and hold are repaired.
set ::clock_tree_built 1
source $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
