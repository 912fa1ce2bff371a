# Worst setup and hold paths through the nets of a metal-only ECO, in flat timing of one corner
# (FLAT_CORNER) and one mode (FLAT_SDC). The ECO's nets are named by ECO_NETS (patterns).
source [file join [file dirname [info script]] flat_load.tcl]
set mode $::env(ECO_MODE)
set out $::env(ECO_OUT)
file mkdir $out

set nets [get_nets -quiet $::env(ECO_NETS)]
if {[llength $nets] == 0} {
    puts "ECO_PATH FAIL $corner $mode: no net matches $::env(ECO_NETS)"
    exit 1
}

# One line for each net and check, worst path first
set report [open $out/eco_paths_${corner}_$mode.rpt w]
set status 0
set worst {max {} min {}}
foreach net $nets {
    set name [get_full_name $net]
    foreach delay {max min} {
        set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
        if {[llength $paths] == 0} {
            puts "ECO_PATH FAIL $corner $mode $delay $name: no timed path"
            set status 1
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $report [format "%s %-28s slack %8.3f ns  %s -> %s" $delay $name $slack $start $end]
        if {[dict get $worst $delay] eq {} || $slack < [lindex [dict get $worst $delay] 0]} {
            dict set worst $delay [list $slack $name $start $end]
        }
        if {$slack < 0} {
            set status 1
        }
    }
}
close $report

report_checks -through $nets -path_delay max -digits 3 -fields {capacitance slew} > $out/eco_setup_${corner}_$mode.rpt
report_checks -through $nets -path_delay min -digits 3 -fields {capacitance slew} > $out/eco_hold_${corner}_$mode.rpt

foreach delay {max min} {
    lassign [dict get $worst $delay] slack name start end
    if {$slack ne {}} {
        puts [format "ECO_PATH %s %s %s worst %.3f ns through %s (%s -> %s)" $corner $mode \
            [expr {$delay eq "max" ? "setup" : "hold"}] $slack $name $start $end]
    }
}
if {$status} {
    puts "ECO_PATH FAIL $corner $mode"
    exit 1
}
puts "ECO_PATH PASS $corner $mode, [llength $nets] nets"
