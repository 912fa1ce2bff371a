# Flat timing reports of the top with its four routed lanes, one corner a session (FLAT_CORNER)
# Runs in sta. Besides the worst paths of the whole block, it reports the worst paths into and out
# of each lane instance, which are the ones that its port budgets stand for.

source [file join [file dirname [info script]] flat_load.tcl]
set out $::env(FLAT_OUT)
file mkdir $out

# Whole block
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3 \
    -fields {fanout capacitance slew} > $out/setup_$corner.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 \
    > $out/hold_$corner.rpt

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set summary [open $out/summary_$corner.txt w]
puts $summary "# Flat timing of cae_top with four routed lanes at the $corner corner, slack in ns"
puts $summary [format "%-10s %-10s %10s %10s" scope paths setup hold]
puts $summary [format "%-10s %-10s %10.3f %10.3f" cae_top all $setup $hold]

# Each lane, through its input pins and through its output pins; the clock pin is left out
set paths [open $out/lanes_$corner.rpt w]
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    set inputs [get_pins $lane/* -filter "direction == input"]
    set inputs [lsearch -all -inline -not -exact $inputs [get_pins $lane/clk]]
    set outputs [get_pins $lane/* -filter "direction == output"]
    foreach {direction pins} [list into $inputs out_of $outputs] {
        set slack {}
        foreach {check side} {setup max hold min} {
            set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 3 \
                -endpoint_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                puts "FLAT FAIL no $check path $direction $lane at $corner"
                exit 1
            }
            lappend slack [get_property [lindex $ends 0] slack]
            sta::redirect_string_begin
            report_checks -through $pins -path_delay $side -group_path_count 3 \
                -endpoint_path_count 1 -digits 3
            set report [sta::redirect_string_end]
            regsub -all -line {^Warning 1010: .*\n} $report "" report
            puts $paths "$check, paths [string map {_ " "} $direction] $lane, $corner corner"
            puts $paths $report
        }
        puts $summary [format "%-10s %-10s %10.3f %10.3f" $lane $direction {*}$slack]
    }
}
close $paths
close $summary
puts "FLAT $corner setup_slack_ns [format %.3f $setup] hold_slack_ns [format %.3f $hold]"
