# Mean clock arrival as flat timing sees it
# Flat timing counts the port budgets from the mean arrival of the registers of both levels. Each
# lane holds 2,596 of them, four fifths of all. They are taken at the lane's pin plus the latest
# insertion delay that the lane's timing view gives: the view spans 0.505 to 0.571 ns at the fast
# corner, and flat timing put the lanes' mean 0.534 ns after their pins with the early derate,
# which the latest value with that derate (0.542 ns) comes nearest.

set ::lane_registers 2596

proc view_insertion {files} {
    foreach file $files {
        if {![string match *cae_lane* $file]} continue
        set channel [open $file]
        set text [read $channel]
        close $channel
        set start [string first "timing_type : max_clock_tree_path" $text]
        if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)} $text -> value]} {
            utl::error FLW 968 "Lane arrival: no max_clock_tree_path in $file."
        }
        return $value
    }
    utl::error FLW 969 "Lane arrival: no lane timing view among $files."
}
set ::lane_insertion_fast [view_insertion $::env(FAST_LIB_FILES)]

# The top's own registers of clk, without the lanes' clock pins
proc top_registers {} {
    set pins {}
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
        if {![get_property [get_cells -of_objects $pin] is_macro]} { lappend pins $pin }
    }
    return $pins
}

# How much later than the top's own mean, at the fast corner, flat timing takes the mean arrival
proc flat_mean_shift {top_registers} {
    set top 0.0
    foreach pin $top_registers { set top [expr {$top + [get_property $pin arrival_min_rise]}] }
    set top [expr {$top / [llength $top_registers]}]
    set lanes 0.0
    set pins [get_pins u_lane*/clk]
    foreach pin $pins {
        set lanes [expr {$lanes + [get_property $pin arrival_min_rise] + 0.95 * $::lane_insertion_fast}]
    }
    set lanes [expr {$lanes / [llength $pins]}]
    set count [expr {$::lane_registers * [llength $pins]}]
    set ::flat_arrivals [list $top $lanes]
    expr {$count * ($lanes - $top) / ($count + [llength $top_registers])}
}

# Flat timing's mean less the top's own mean, early at the fast corner and late at the slow one
proc flat_mean_shifts {top_registers} {
    if {![info exists ::lane_insertion_slow]} {
        set ::lane_insertion_slow [view_insertion $::env(SLOW_LIB_FILES)]
    }
    set count [expr {$::lane_registers * [llength [get_pins u_lane*/clk]]}]
    set shifts {}
    foreach {property insertion derate} [list arrival_min_rise $::lane_insertion_fast 0.95 \
        arrival_max_rise $::lane_insertion_slow 1.05] {
        set top 0.0
        foreach pin $top_registers { set top [expr {$top + [get_property $pin $property]}] }
        set top [expr {$top / [llength $top_registers]}]
        set lanes 0.0
        foreach pin [get_pins u_lane*/clk] {
            set lanes [expr {$lanes + [get_property $pin $property] + $derate * $insertion}]
        }
        set lanes [expr {$lanes / [llength [get_pins u_lane*/clk]]}]
        lappend shifts [expr {$count * ($lanes - $top) / ($count + [llength $top_registers])}]
    }
    return $shifts
}
