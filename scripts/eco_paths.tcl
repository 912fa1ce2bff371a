# Worst setup and hold paths through the nets of an ECO, in flat timing of one corner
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

# Nets that may have no timed path, as "pattern mode delay reason" lines in ECO_UNTIMED (mode and
# delay may be *). A net that a tie cell drives is constant and needs no line.
set untimed {}
if {[info exists ::env(ECO_UNTIMED)]} {
    foreach line [split $::env(ECO_UNTIMED) "\n"] {
        if {[string trim $line] eq ""} continue
        lappend untimed [list [lindex $line 0] [lindex $line 1] [lindex $line 2] [lrange $line 3 end]]
    }
}

proc untimed_reason {net mode delay} {
    global untimed
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
        if {[string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} {
            return "a tie cell drives it"
        }
    }
    foreach entry $untimed {
        lassign $entry pattern entry_mode entry_delay reason
        if {[string match $pattern [get_full_name $net]] && [string match $entry_mode $mode] && [string match $entry_delay $delay]} {
            return [join $reason]
        }
    }
    return ""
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
            set reason [untimed_reason $net $mode $delay]
            if {$reason eq ""} {
                puts "ECO_PATH FAIL $corner $mode $delay $name: no timed path"
                set status 1
            } else {
                puts $report [format "%s %-28s untimed: %s" $delay $name $reason]
            }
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
