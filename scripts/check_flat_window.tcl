# Port registers of the top against flat timing's mean clock arrival, one corner a session

source [file join [file dirname [info script]] flat_load.tcl]
report_worst_slack -max > /dev/null

# A register's arrival is the mean of its early and late rise arrival at the clock pin, both for
# the mean and for the window. The lanes' clock pins are hierarchical in flat timing and are no
# registers here, and the SRAM macros are left out, as the sign-off leaves macros out of its mean.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
    if {abs($early) > 1e6 || abs($late) > 1e6} { return "" }
    expr {($early + $late) / 2}
}

# Mean arrival by clock over both levels
set registers [dict create]
set register_clock [dict create]
set register_arrival [dict create]
set sums [dict create]
foreach pin [all_registers -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    dict set registers $cell 1
    if {[get_property [get_cells -of_objects $pin] is_memory]} continue
    set clocks [get_property $pin clocks]
    set time [arrival $pin]
    if {[llength $clocks] != 1 || $time eq ""} continue
    set clock [get_name [lindex $clocks 0]]
    dict set register_clock $cell $clock
    dict set register_arrival $cell $time
    dict lappend sums $clock $time
}

set failed 0
set means [dict create]
foreach clock {clk ring_clk} {
    if {![dict exists $sums $clock]} {
        puts "WINDOW FAIL $clock: no register with a clock arrival"
        exit 1
    }
    set times [dict get $sums $clock]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    # Sign-off window for port registers of a design with macros
    set period [get_property [get_clocks $clock] period]
    set window [expr {max(0.03 * $period, 0.5)}]
    dict set means $clock $mean
    dict set windows $clock $window
    puts [format "WINDOW %s %s mean %.3f ns over %d registers, window %.3f ns" \
        $corner $clock $mean [llength $times] $window]
}

# Top registers on port paths
# Scan and reset ports are left aside, and the ring's clock port is no data port.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set inputs {}
set outputs {}
foreach port [get_ports {pix_in_* pix_out_* fetch_* ring_*}] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [string match *rst_n $name]} continue
    if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
}
set cells [concat \
    [get_fanout -from $inputs -endpoints_only -flat -only_cells -trace_arcs enabled] \
    [get_fanin -to $outputs -startpoints_only -flat -only_cells -trace_arcs enabled]]
set port_registers [lsort -unique [lmap cell $cells { get_full_name $cell }]]

# Window test
set measured [dict create]
foreach name $port_registers {
    if {[string match u_lane* $name] || ![dict exists $registers $name]} continue
    if {![dict exists $register_clock $name]} {
        puts "WINDOW FAIL $name: no clock arrival of one clock"
        set failed 1
        continue
    }
    set clock [dict get $register_clock $name]
    set offset [expr {[dict get $register_arrival $name] - [dict get $means $clock]}]
    dict lappend measured $clock [list $offset $name]
    if {abs($offset) > [dict get $windows $clock]} {
        puts [format "WINDOW FAIL %s %+.4f" $name $offset]
        set failed 1
    }
}

foreach clock {clk ring_clk} {
    if {![dict exists $measured $clock]} {
        puts "WINDOW FAIL $clock: no port register"
        exit 1
    }
    set ranked [lsort -real -index 0 [dict get $measured $clock]]
    lassign [lindex $ranked 0] first_offset first_name
    lassign [lindex $ranked end] last_offset last_name
    puts [format "WINDOW %s %s %d port registers, earliest %+.4f ns %s, latest %+.4f ns %s" $corner $clock \
        [llength $ranked] $first_offset $first_name $last_offset $last_name]
}

if {$failed} {
    puts "WINDOW FAIL $corner"
    exit 1
}
puts "WINDOW PASS $corner"
