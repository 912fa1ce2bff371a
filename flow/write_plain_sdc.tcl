# Constraints of a routed level with plain port delays, for one mode and one corner (CORNERS)
# Our SDC counts port budgets from the mean clock arrival through the sign-off helper, which names
# the register nearest that mean as the delays' reference pin. Here the helper is evaluated on the
# routed level with the corner's SPEF, and the constraints are written again with that register's
# clock arrival added into each such delay, so that they need no helper.
set corner $::env(CORNERS)
set routed $::env(ROUTED_DIR)
set design $::env(DESIGN_NAME)
set source_sdc $::env(PLAIN_SDC_SOURCE)
set target $::env(PLAIN_SDC)

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
read_db $routed/6_final.odb
set ::clock_tree_built 1
read_sdc $source_sdc
read_spef $routed/${design}_$corner.spef

# Reference register of each clock and its early and late clock arrival
# A timer takes the reference pin's late arrival for a -max delay and its early one for a -min
# delay, derates included, so both are kept.
set arrivals {}
set means {}
set described {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set means $name [format %.3f [mean_clock_arrival $name]]
    set words [at_mean_arrival $name]
    set at [lsearch $words -reference_pin]
    if {$at < 0} { utl::error FLW 970 "No clock tree for $name at the $corner corner." }
    set pin [lindex $words $at+1]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        utl::error FLW 971 "No clock arrival at [get_full_name $pin] at the $corner corner."
    }
    dict set arrivals $name [list [format %.3f $early] [format %.3f $late]]
    lappend described [format "#   %-9s %-44s early %.3f ns, late %.3f ns" $name [get_full_name $pin] $early $late]
}

# Renderer
# The constraints are run again in an interpreter of their own, in which each command writes
# itself out as text. Object queries return their own text, and at_mean_arrival returns a marker
# that the delay commands turn into the reference register's arrival.
set renderer [interp create]
$renderer eval [list set arrivals $arrivals]
$renderer eval [list set means $means]
$renderer eval {
    proc word {text} {
        if {[regexp {^\[.*\]$} $text] || [regexp {^[-+\w.*/:]+$} $text]} { return $text }
        return "{$text}"
    }
    proc command {name args} {
        join [lmap arg [linsert $args 0 $name] { word $arg }] " "
    }
    proc query {name args} { return "\[[command $name {*}$args]\]" }
    foreach name {get_ports get_pins get_cells get_nets get_clocks get_lib_cells
                  all_inputs all_outputs all_clocks all_registers} {
        interp alias {} $name {} query $name
    }

    proc source {file} {
        if {[file tail $file] ne "sdc.tcl"} { error "constraints source $file, which is not the helper" }
    }
    proc at_mean_arrival {clock} { list -clock $clock -reference_arrival }
    proc mean_clock_arrival {clock args} { dict get $::means $clock }

    # Inputs take the arrival in, outputs take it off. A delay that names neither -max nor -min
    # becomes one line of each.
    proc delay {name sign args} {
        set words [list $name]
        set clock ""
        set reference 0
        set side ""
        set value ""
        for {set index 0} {$index < [llength $args]} {incr index} {
            set arg [lindex $args $index]
            if {$value eq "" && [string is double -strict $arg]} {
                set value $arg
                lappend words @value
            } elseif {$arg eq "-reference_arrival"} {
                set reference 1
            } elseif {$arg eq "-clock"} {
                set clock [lindex $args [incr index]]
                lappend words -clock $clock
            } elseif {$arg in {-reference_pin -clock_fall}} {
                error "$name with $arg can't be made plain"
            } else {
                if {$arg in {-max -min}} { set side $arg }
                lappend words $arg
            }
        }
        if {!$reference} {
            lappend ::lines [command {*}[lreplace $words [lsearch $words @value] [lsearch $words @value] $value]]
            return
        }
        lassign [dict get $::arrivals $clock] early late
        foreach {option arrival} [list -max $late -min $early] {
            if {$side ne "" && $side ne $option} continue
            set plain [format %.3f [expr {$value + $sign * $arrival}]]
            set line [lreplace $words [lsearch $words @value] [lsearch $words @value] $plain]
            if {$side eq ""} { set line [linsert $line 1 $option] }
            lappend ::lines [command {*}$line]
        }
    }
    proc set_input_delay {args} { delay set_input_delay 1 {*}$args }
    proc set_output_delay {args} { delay set_output_delay -1 {*}$args }

    proc unknown {name args} {
        lappend ::lines [command $name {*}$args]
        return ""
    }
}

# Source file, one command at a time, comments and blank lines kept
set input [open $source_sdc]
set text [read $input]
close $input

set output {}
lappend output "# Written by flow/write_plain_sdc.tcl from $source_sdc, for the $corner corner only"
lappend output "# Every port delay that counts from the mean clock arrival (at_mean_arrival) counts here from the"
lappend output "# clock edge. The clock arrival at the register nearest the mean, in the routed $design with its"
lappend output "# $corner SPEF, is added to input delays and taken off output delays, the late arrival for -max"
lappend output "# and the early one for -min:"
lappend output {*}$described
lappend output ""

set chunk ""
set blank 0
foreach line [split $text \n] {
    append chunk $line \n
    if {![info complete $chunk]} continue
    set trimmed [string trim $chunk]
    set chunk ""
    if {$trimmed eq ""} {
        if {!$blank} { lappend output "" }
        set blank 1
        continue
    }
    if {[string index $trimmed 0] eq "#"} {
        lappend output $trimmed
        set blank 0
        continue
    }
    $renderer eval { set ::lines {} }
    if {[catch {$renderer eval $trimmed} message]} {
        utl::error FLW 972 "$source_sdc: $message in: $trimmed"
    }
    foreach rendered [$renderer eval { set ::lines }] {
        lappend output $rendered
        set blank 0
    }
}
if {[string trim $chunk] ne ""} { utl::error FLW 973 "$source_sdc ends inside a command." }

file mkdir [file dirname $target]
set handle [open $target w]
puts $handle [string trimright [join $output \n]]
close $handle
set summary [lmap {name pair} $arrivals { format "%s %s to %s ns" $name {*}$pair }]
puts "plain_sdc: [file tail $target] written, clock arrival at the reference register [join $summary {, }]"
