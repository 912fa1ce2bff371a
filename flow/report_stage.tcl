# Worst paths of a saved stage (REPORT_STAGE), at the slow corner for setup and the fast for hold
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set stage $::env(REPORT_STAGE)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $results/$stage.odb
read_sdc $results/$stage.sdc

# Clocks are ideal until the tree is built
if {![string match {[23]_*} $stage]} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match 5_* $stage] || [string match 6_* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set out $reports/${stage}_paths.rpt
report_tns -digits 3 > $out
report_worst_slack -max -digits 3 >> $out
report_worst_slack -min -digits 3 >> $out
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 3 >> $out
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $out
report_failing_paths -format tsv -file $reports/${stage}_failing.tsv
