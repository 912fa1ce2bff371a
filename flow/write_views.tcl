# LEF and timing view of a partition, for one corner (CORNERS) a session
# With several corners loaded, every view would take the slow corner's clock-to-output.
set corner $::env(CORNERS)
set results $::env(RESULTS_DIR)
set stage $::env(VIEW_STAGE)

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
read_db $results/$stage.odb

# The saved SDC without its driving cells, which name the slow library and would be counted
# into every arc of the view
set saved [open $results/$stage.sdc]
set filtered [open $::env(OBJECTS_DIR)/${stage}_views.sdc w]
foreach line [split [read $saved] \n] {
    if {![string match set_driving_cell* $line]} { puts $filtered $line }
}
close $saved
close $filtered
read_sdc $::env(OBJECTS_DIR)/${stage}_views.sdc

# Routed wires from the corner's own SPEF, placed ones estimated
if {$stage eq "6_final"} {
    read_spef $results/$::env(DESIGN_NAME)_$corner.spef
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
    $results/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $results/$::env(DESIGN_NAME).lef
