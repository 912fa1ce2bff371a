# Top side of each lane port, measured in flat timing of the routed top at the slow corner
# An input's budget is its latest arrival at the lane's first cell less the mean clock arrival
# at that lane's registers. An output's is the period, that mean and the setup uncertainty less
# the time by which the top needs it at the lane's last cell. Both are what the lane's SDC
# calls input and output delay, counted from its mean clock arrival.

source [file join [file dirname [info script]] flat_load.tcl]

set period [get_property [get_clocks clk] period]
set uncertainty 0.25
report_worst_slack -max > /dev/null

set groups {pix_in_* wr_* seq_swap seq_clear rst_n scan_en scan_in* pix_out_* seq_idle seq_full* seq_error* scan_out*}
set table [dict create]
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {![string match $lane/* [get_full_name $pin]]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} continue
        set sum [expr {$sum + ($early + $late) / 2}]
        incr count
    }
    if {$count == 0} {
        puts "BUDGET FAIL $lane: no register clock arrival"
        exit 1
    }
    set mean [expr {$sum / $count}]
    puts [format "BUDGET %s mean clock arrival %.3f ns over %d registers" $lane $mean $count]

    foreach port [get_pins $lane/*] {
        set name [get_property $port lib_pin_name]
        if {$name eq ""} { set name [lindex [split [get_full_name $port] /] end] }
        set group ""
        foreach pattern $groups {
            if {[string match $pattern $name]} { set group $pattern; break }
        }
        if {$group eq ""} continue
        set net [get_nets -quiet $lane/$name]
        if {$net eq ""} {
            puts "BUDGET FAIL $lane/$name: no net inside the lane"
            exit 1
        }
        set direction [get_property $port direction]
        set port_max ""
        set port_min ""
        foreach leaf [get_pins -of_objects $net] {
            if {![string match $lane/* [get_full_name $leaf]]} continue
            set leaf_direction [get_property $leaf direction]
            if {$direction eq "input" && $leaf_direction eq "input"} {
                set late [expr {max([get_property $leaf arrival_max_rise], [get_property $leaf arrival_max_fall])}]
                set early [expr {min([get_property $leaf arrival_min_rise], [get_property $leaf arrival_min_fall])}]
                if {![string is double -strict $late] || $late < -1e6} continue
                set port_max [expr {$port_max eq "" ? $late - $mean : max($port_max, $late - $mean)}]
                set port_min [expr {$port_min eq "" ? $early - $mean : min($port_min, $early - $mean)}]
            } elseif {$direction eq "output" && $leaf_direction eq "output"} {
                set slack [get_property $leaf slack_max]
                set arrival [expr {max([get_property $leaf arrival_max_rise], [get_property $leaf arrival_max_fall])}]
                if {![string is double -strict $slack] || $slack > 1e6 || $arrival < -1e6} continue
                set required [expr {$arrival + $slack}]
                set port_max [expr {$period + $mean - $uncertainty - $required}]
            }
        }
        if {$port_max ne ""} { dict lappend table $group,max $port_max }
        if {$port_min ne ""} { dict lappend table $group,min $port_min }
    }
}

puts [format "%-12s %-6s %6s %10s %10s" ports dir pins "max (ns)" "min (ns)"]
foreach group $groups {
    if {![dict exists $table $group,max]} {
        puts "BUDGET FAIL $group: no timed bit"
        exit 1
    }
    set values [dict get $table $group,max]
    set direction [expr {[dict exists $table $group,min] ? "in" : "out"}]
    set least [expr {$direction eq "in" ? [format %.3f [tcl::mathfunc::min {*}[dict get $table $group,min]]] : "-"}]
    puts [format "%-12s %-6s %6d %10.3f %10s" $group $direction [llength $values] \
        [tcl::mathfunc::max {*}$values] $least]
}
