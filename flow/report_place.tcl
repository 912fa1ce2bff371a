# Timing and congestion of a placed design, at the slow corner with derates, uncertainty and scan
# Reads RESULTS_DIR/3_place.odb and 3_place.sdc; writes REPORTS_DIR/place_*.rpt.

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $results/3_place.odb
read_sdc $results/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
source $::env(FASTROUTE_TCL)

# Worst paths by group
set timing $reports/place_timing.rpt
report_tns -digits 3 > $timing
report_wns -digits 3 >> $timing
report_worst_slack -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 3 >> $timing
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $timing

# Worst paths between flops, SRAM reads aside
report_checks -path_delay max -corner slow -from [get_pins -hierarchical */CLK] \
    -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 3 \
    > $reports/place_flop_paths.rpt

# SRAM read paths: each DOUT bit into its register
set block [ord::get_db_block]
set sram $reports/place_sram_paths.rpt
set summary [open $sram w]
puts $summary "macro pin slack_ns endpoint"
close $summary
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match A_DOUT* $pin]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
            set summary [open $sram a]
            puts $summary "[$inst getName] $pin unread -"
            close $summary
            continue
        }
        set path [lindex [find_timing_paths -through [get_pins "[$inst getName]/$pin"] \
            -path_delay max -corner slow] 0]
        if {$path eq ""} {
            set line "[$inst getName] $pin untimed -"
        } else {
            set line "[$inst getName] $pin [format %.3f [get_property $path slack]]\
                [get_full_name [get_property $path endpoint]]"
        }
        set summary [open $sram a]
        puts $summary $line
        close $summary
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    report_checks -through [get_pins "[$inst getName]/A_DOUT*"] -path_delay max -corner slow \
        -digits 3 >> $reports/place_sram_worst.rpt
}

# Congestion by a global route of the placed cells
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $reports/place_congestion.rpt
