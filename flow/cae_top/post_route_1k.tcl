# After detailed routing: hold repaired on the extracted wires, the ports as flat timing reads them
# Flat timing counts the port budgets from a mean arrival that the lanes' registers move later
# than the top's own. A later reference makes an output's hold harder and an input's easier, so
# outputs get a minimum delay of minus that shift and inputs of plus it. Release 1.2's script
# gives outputs plus the shift, which read them better by twice the shift: on the derivative's
# first routed top, east station 3's outputs kept 0.137 ns of hold in the top's own timing and
# 0.072 ns in flat timing, where that repair saw 0.210 ns.
source [file dirname [info script]]/lane_arrival.tcl
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
set shift [expr {max(0.0, [flat_mean_shift [top_registers]])}]
set reference [at_mean_arrival clk]
set_output_delay {*}$reference -min [expr {-$shift}] [get_ports {pix_out_* fetch_req_* fetch_rsp_ready}]
set_input_delay {*}$reference -min $shift [get_ports {pix_in_* fetch_rsp_valid fetch_rsp_data* fetch_rsp_last fetch_req_ready}]
utl::info FLW 984 [format "Post-route repair: the top's registers at %.3f ns and the lanes' at %.3f ns at the\
    fast corner, so the ports of clk are timed %.3f ns later, as flat timing reads them." {*}$::flat_arrivals $shift]

repair_routed_timing -rounds $::env(POST_ROUTE_ROUNDS) -hold_margin $::env(POST_ROUTE_HOLD_MARGIN) \
    -hold_args {-hold_missed_only} -skip_layers -extract_args [list -ext_model_file $::env(RCX_RULES)]

source $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
