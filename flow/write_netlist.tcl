# Netlist of a routed level for flat timing: every cell with a signal pin, the antenna diodes too
read_db $::env(RESULTS_DIR)/6_final.odb
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
    $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_timing.v
