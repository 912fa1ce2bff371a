# Flat timing of the top with its four routed lanes, one corner a session (FLAT_CORNER)
# The levels' own netlists and parasitics are read, each lane's SPEF under its instance.

source [file join [file dirname [info script]] flat_load.tcl]
set out $::env(FLAT_OUT)

file mkdir $out
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3 \
    -fields {fanout capacitance slew} > $out/setup_$corner.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 \
    > $out/hold_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits_$corner.rpt

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_ns [format %.3f [sta::time_sta_ui $setup]]
set hold_ns [format %.3f [sta::time_sta_ui $hold]]
puts "FLAT $corner setup_slack_ns $setup_ns hold_slack_ns $hold_ns"
if {$setup < 0 || $hold < 0} {
    puts "FLAT FAIL negative slack at $corner"
    exit 1
}
