# After detailed routing: hold repaired on the extracted wires, then once more with the budgets'
# reference register picked again on them
# The sign-off picks the register nearest the mean arrival on extracted wires, where the flow's
# first pick was made on the global routes: 0.02 ns over the write port's budget at the fast
# corner became a miss of 0.002 ns. The last round sees the sign-off's pick.
set ::clock_tree_built 1
source $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]

repair_routed_timing -rounds 2 -hold_margin 0.12 -hold_args {-hold_missed_only} -skip_layers \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

source $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
repair_routed_timing -rounds 1 -hold_margin 0.12 -hold_args {-hold_missed_only} -skip_layers \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

source $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
