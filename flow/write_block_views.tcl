# Timing view of a routed level as one macro, for one corner (CORNERS) a session, and its abstract
# Reads ROUTED_DIR and writes into VIEW_DIR, so that the hand-off never writes into the flow's results.
set corner $::env(CORNERS)
set routed $::env(ROUTED_DIR)
set out $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
read_db $routed/6_final.odb

# The saved SDC without its driving cells, which name the slow library and would be counted into
# every arc of the view
file mkdir $out
set saved [open $routed/6_final.sdc]
set filtered [open $out/${design}_${corner}_views.sdc w]
foreach line [split [read $saved] \n] {
    if {![string match set_driving_cell* $line]} { puts $filtered $line }
}
close $saved
close $filtered
read_sdc $out/${design}_${corner}_views.sdc
read_spef $routed/${design}_$corner.spef

set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${design}_$corner $out/${design}_$corner.lib

# The abstract is the same at every corner, so the slow session alone writes it. Each layer that
# the block uses is blocked whole, and the supply pins stay as the top's TopMetal2 straps.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
