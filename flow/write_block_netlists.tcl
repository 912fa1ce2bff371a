# Netlists of a routed level, without and with supply pins; fill cells left out, antenna diodes kept
# Reads ROUTED_DIR and writes into VIEW_DIR.
set out $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)

read_db $::env(ROUTED_DIR)/6_final.odb
file mkdir $out
write_verilog -remove_cells $::env(FILL_CELLS) $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $out/${design}_pg.v
