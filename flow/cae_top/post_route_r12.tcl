# After detailed routing: hold repaired on the extracted wires
# Global routes left the hop-to-lane paths up to 0.02 ns short of the repair's margin once
# routed, so the margin here is flat timing's 0.10 ns plus 0.02 ns. Flat timing also counts the
# port budgets from a mean arrival that the lanes' registers move later than the top's own, so
# for this repair the ports of clk are timed that much later: outputs then read worse and inputs
# better, as in flat timing. In the top's own timing, which the sign-off reads, inputs keep
# at least 0.12 ns less that shift. The constraints are read again after the repair.
source [file dirname [info script]]/lane_arrival.tcl
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
set shift [expr {max(0.0, [flat_mean_shift [top_registers]])}]
set reference [at_mean_arrival clk]
set_output_delay {*}$reference -min $shift [get_ports {pix_out_* fetch_req_* fetch_rsp_ready}]
set_input_delay {*}$reference -min $shift [get_ports {pix_in_* fetch_rsp_valid fetch_rsp_data* fetch_rsp_last fetch_req_ready}]
utl::info FLW 970 [format "Post-route repair: the top's registers at %.3f ns and the lanes' at %.3f ns at the\
    fast corner, so the ports of clk are timed %.3f ns later, as flat timing reads them." {*}$::flat_arrivals $shift]

set rounds 2
set margin 0.12
if {[info exists ::env(POST_ROUTE_ROUNDS)]} { set rounds $::env(POST_ROUTE_ROUNDS) }
if {[info exists ::env(POST_ROUTE_HOLD_MARGIN)]} { set margin $::env(POST_ROUTE_HOLD_MARGIN) }
repair_routed_timing -rounds $rounds -hold_margin $margin -hold_args {-hold_missed_only} -skip_layers \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

source $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
