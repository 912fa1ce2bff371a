# After detailed routing: hold repaired on the extracted wires
# The budgets count from the register nearest the mean arrival, which the extracted tree can move
# by tens of picoseconds against the placement's estimate: an input with a negative minimum budget
# came out of routing 0.09 ns short of hold at the fast corner, where the repair had left 0.1 ns.
# The margin is 0.12 ns, since flat timing of the top read the lane's own paths up to 0.002 ns
# under the 0.1 ns that the lane alone had.
set ::clock_tree_built 1
source $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]

repair_routed_timing -rounds 2 -hold_margin 0.12 -hold_args {-hold_missed_only} -skip_layers \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

source $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
