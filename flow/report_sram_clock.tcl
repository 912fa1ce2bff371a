# Memory clock offsets of a saved lane stage (REPORT_STAGE), one corner a session (REPORT_CORNER)
# Each memory's clock arrival against the lanes' registers, and the worst setup and hold slack of
# its input groups and of the registers that its data outputs feed.
set results $::env(RESULTS_DIR)
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]

foreach lib $libraries { read_liberty $lib }
read_db $results/$stage.odb

# The stage's constraints name the slow library in their drivers, which the fast corner lacks
set source [open $results/$stage.sdc]
set constraints [regsub -all {\-library \S+ } [read $source] {}]
close $source
set copy [file join $::env(OBJECTS_DIR) sram_clock_$corner.sdc]
set sink [open $copy w]
puts $sink $constraints
close $sink
read_sdc $copy
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match 5_* $stage] || [string match 6_* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
report_worst_slack -max > /dev/null

# Mean arrival of the registers, early and late averaged
set sum 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match *u_macro* [get_full_name $pin]]} continue
    set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    incr count
}
set mean [expr {$sum / $count}]
puts [format "SRAMCLK %s %s registers %d mean %.3f" $stage $corner $count $mean]

proc worst {pins property} {
    set value ""
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack eq "" || abs($slack) > 1e6} continue
        if {$value eq "" || $slack < $value} { set value $slack }
    }
    return [expr {$value eq "" ? "-" : [format %.3f $value]}]
}

foreach bank {run_bank0 run_bank1 threshold_bank0 threshold_bank1} {
    set macro u_$bank.u_macro
    set clock [get_pins $macro/A_CLK]
    set late [get_property $clock arrival_max_rise]
    set early [get_property $clock arrival_min_rise]
    set arrival [expr {($late + $early) / 2}]
    set line [format "SRAMCLK %-15s clock %.3f offset %+.3f" $bank $arrival [expr {$arrival - $mean}]]
    foreach group {A_ADDR* A_DIN* A_WEN A_MEN A_REN} {
        set pins [get_pins $macro/$group]
        append line [format "  %s %s/%s" [string trimright $group *] [worst $pins slack_max] [worst $pins slack_min]]
    }
    set loads {}
    foreach pin [get_pins $macro/A_DOUT*] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
            lappend loads $load
        }
    }
    append line [format "  DOUT %s/%s" [worst $loads slack_max] [worst $loads slack_min]]
    puts $line
}
