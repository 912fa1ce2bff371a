# After detailed routing: hold repaired on the extracted wires
# Global routes left the hop-to-lane paths up to 0.02 ns short of the repair's margin once
# routed, so the margin here is flat timing's 0.10 ns plus 0.02 ns. Flat timing also counts the
# output budgets from a mean arrival that the lanes' registers move later than the top's own, so
# for this repair the outputs of clk are held that much later, and the constraints are read
# again after it.
source [file dirname [info script]]/lane_arrival.tcl
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
estimate_parasitics -placement
set shift [expr {max(0.0, [flat_mean_shift [all_registers -clock clk -clock_pins -edge_triggered]])}]
set_output_delay {*}[at_mean_arrival clk] -min $shift [get_ports -quiet {pix_out_* fetch_req_* fetch_rsp_ready}]
utl::info FLW 970 [format "Post-route repair: outputs of clk held %.3f ns later, as flat timing reads them." $shift]

repair_routed_timing -rounds 2 -hold_margin 0.12 -hold_args {-hold_missed_only} -skip_layers \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

source $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
