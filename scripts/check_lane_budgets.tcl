# Lane port budgets (BUDGET_SDC) against the top's side of every lane port, one corner a session

set budget_sdc $::env(BUDGET_SDC)
set setup_uncertainty 0.25
set hold_uncertainty 0.05

# Budgets
# A delay line not of the form set_input_delay {*}$outside -max 2.8 [get_ports {pix_in_*}] fails; a
# minimum may be given by corner as [minimum SLOW FAST].
# Clock ports and ports under case analysis need no budget.
set delay_line {^\s*set_(input|output)_delay\s+\{\*\}\$\w+\s+-(max|min)\s+(-?[0-9]+(?:\.[0-9]*)?|\[minimum\s+-?[0-9.]+\s+-?[0-9.]+\])\s+\[get_ports\s+(\{[^\}]*\}|[^\s\]]+)\]\s*$}
set budget_lines {}
set exempt {}
set budget_period ""
if {![file readable $budget_sdc]} {
    puts "BUDGET FAIL missing $budget_sdc"
    exit 1
}
set file [open $budget_sdc]
set line_number 0
while {[gets $file line] >= 0} {
    incr line_number
    if {[regexp {^\s*set_(input|output)_delay\M} $line]} {
        if {![regexp $delay_line $line -> direction side value ports]} {
            puts "BUDGET FAIL $budget_sdc:$line_number: cannot read '$line'"
            exit 1
        }
        # A minimum given by corner, [minimum SLOW FAST], counts at the loaded corner
        if {[regexp {^\[minimum\s+(\S+)\s+(\S+)\]$} $value -> slow fast]} {
            set value [expr {$::env(FLAT_CORNER) eq "slow" ? $slow : $fast}]
        }
        lappend budget_lines [list $line_number $direction $side $value [string trim $ports "{}"]]
    } elseif {[regexp {^\s*create_clock\M.*-period\s+(\S+).*\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> period ports]} {
        set budget_period $period
        lappend exempt {*}$ports
    } elseif {[regexp {^\s*set_case_analysis\M.*\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> ports]} {
        lappend exempt {*}$ports
    }
}
close $file
if {![llength $budget_lines]} {
    puts "BUDGET FAIL $budget_sdc: no port budget"
    exit 1
}

source [file join [file dirname [info script]] flat_load.tcl]

# The lane's output side counts from its own period, so the budgets must be for the loaded grade.
set period [get_property [get_clocks clk] period]
if {![string is double -strict $budget_period] || abs($budget_period - $period) > 1e-3} {
    puts "BUDGET FAIL $budget_sdc: clock period '$budget_period' ns, core period $period ns"
    exit 1
}

proc port_match {pattern name} {
    string match [string map {\[ \\\[ \] \\\]} $pattern] $name
}

# Budget and group of every lane port, by side; a later line wins, as in the SDC
set ports {}
foreach pin [get_pins u_lane0/*] {
    dict set ports [lindex [split [get_full_name $pin] /] end] [get_property $pin direction]
}
set budget [dict create]
set group_direction [dict create]
set unmeasured 0
foreach entry $budget_lines {
    lassign $entry line_number direction side value patterns
    foreach pattern $patterns {
        set matched 0
        dict for {name port_direction} $ports {
            if {$port_direction ne $direction || ![port_match $pattern $name]} continue
            dict set budget $name $side [list $pattern $value]
            set matched 1
        }
        if {!$matched} {
            puts "BUDGET FAIL $budget_sdc:$line_number: $pattern matches no lane $direction"
            set unmeasured 1
        }
        dict set group_direction $pattern $direction
    }
}
dict for {name direction} $ports {
    if {[lsearch -exact $exempt $name] >= 0} continue
    foreach side {max min} {
        if {![dict exists $budget $name $side]} {
            puts "BUDGET FAIL lane $direction $name: no $side budget"
            set unmeasured 1
        }
    }
}

# A register's arrival is the mean of its early and late rise arrival at the clock pin. The SRAM
# macros are left out, as the lane's SDC leaves them out of the mean that its budgets count from.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
    if {abs($early) > 1e6 || abs($late) > 1e6} { return "" }
    expr {($early + $late) / 2}
}

# The pin's value by side and transition, without the untimed ones
proc timed {pin property} {
    set values {}
    foreach transition {rise fall} {
        set value [get_property $pin ${property}_$transition]
        if {[string is double -strict $value] && abs($value) < 1e6} { dict set values $transition $value }
    }
    return $values
}

report_worst_slack -max > /dev/null
report_worst_slack -min > /dev/null
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set registers [all_registers -clock_pins]

# Top side of each port, from the lane's mean
# An input's sides are its latest and earliest arrival at the lane's first cells. An output's max
# side is the period and the mean, less the setup uncertainty and the required time at the lane's
# last cell, and its min side is the hold requirement there (arrival_min - slack_min).
set worst [dict create]
set bits [dict create]
foreach lane $lanes {
    set times {}
    foreach pin $registers {
        if {![string match $lane/* [get_full_name $pin]]} continue
        if {[get_property [get_cells -of_objects $pin] is_memory]} continue
        set time [arrival $pin]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} {
        puts "BUDGET FAIL $lane: no register clock arrival"
        exit 1
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "BUDGET %s %s mean clock arrival %.3f ns over %d registers" $corner $lane $mean [llength $times]]

    dict for {name direction} $ports {
        if {![dict exists $budget $name]} continue
        set net [get_nets -quiet $lane/$name]
        if {$net eq ""} continue
        set side_max ""
        set side_min ""
        foreach leaf [get_pins -of_objects $net] {
            if {[get_property $leaf direction] ne $direction} continue
            set cell [get_cells -of_objects $leaf]
            if {$direction eq "input"} {
                # Antenna diodes take no signal on
                if {![llength [get_pins -of_objects $cell -filter "direction == output"]]} continue
                set late [timed $leaf arrival_max]
                set early [timed $leaf arrival_min]
                if {![dict size $late] || ![dict size $early]} continue
                set late [expr {[tcl::mathfunc::max {*}[dict values $late]] - $mean}]
                set early [expr {[tcl::mathfunc::min {*}[dict values $early]] - $mean}]
                set side_max [expr {$side_max eq "" ? $late : max($side_max, $late)}]
                set side_min [expr {$side_min eq "" ? $early : min($side_min, $early)}]
            } else {
                set required_max {}
                set required_min {}
                dict for {transition slack} [timed $leaf slack_max] {
                    set time [get_property $leaf arrival_max_$transition]
                    if {[string is double -strict $time] && abs($time) < 1e6} { lappend required_max [expr {$time + $slack}] }
                }
                dict for {transition slack} [timed $leaf slack_min] {
                    set time [get_property $leaf arrival_min_$transition]
                    if {[string is double -strict $time] && abs($time) < 1e6} { lappend required_min [expr {$time - $slack}] }
                }
                if {[llength $required_max]} {
                    set side_max [expr {$period + $mean - $setup_uncertainty - [tcl::mathfunc::min {*}$required_max]}]
                }
                if {[llength $required_min]} {
                    set side_min [expr {[tcl::mathfunc::max {*}$required_min] - $mean}]
                }
            }
        }

        foreach side {max min} {
            set value [set side_$side]
            if {$value eq "" || ![dict exists $budget $name $side]} continue
            lassign [dict get $budget $name $side] group limit
            if {$side eq "max"} {
                set margin [expr {$limit - $value}]
            } elseif {$direction eq "input"} {
                set margin [expr {$value - $limit}]
            } else {
                set margin [expr {$hold_uncertainty - $limit - $value}]
            }
            set key [list $lane $group $side]
            dict incr bits $key
            if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $margin $value $limit $lane/$name]
            }
        }
    }
}

# Misses, and groups without a timed bit in some lane
set failed 0
set rows [dict create]
dict for {group direction} $group_direction {
    foreach side {max min} {
        set sided 0
        dict for {name sides} $budget {
            if {[dict exists $sides $side] && [lindex [dict get $sides $side] 0] eq $group} { set sided 1 }
        }
        if {!$sided} continue
        foreach lane $lanes {
            set key [list $lane $group $side]
            if {![dict exists $worst $key]} {
                puts "BUDGET FAIL $lane $group $side: no timed bit"
                set unmeasured 1
                continue
            }
            lassign [dict get $worst $key] margin value limit pin
            if {$margin < 0} {
                puts [format "BUDGET FAIL %s %s %s top side %.4f ns, budget %.2f ns, margin %.4f ns at %s" \
                    $lane $group $side $value $limit $margin $pin]
                set failed 1
            }
            if {![dict exists $rows $group $side] || $margin < [lindex [dict get $rows $group $side] 0]} {
                dict set rows $group $side [list $margin $value $limit $lane [dict get $bits $key]]
            }
        }
    }
}

# One row a group, with the worst lane of each side. An output's min side is its hold requirement,
# which must not be later than the hold uncertainty less the min budget.
puts ""
puts [format "%-11s %-4s %5s   %-8s %7s %6s %7s   %-8s %7s %6s %7s" group dir bits \
    "max lane" side budget margin "min lane" side budget margin]
dict for {group sides} $rows {
    set cells {}
    set count 0
    foreach side {max min} {
        if {[dict exists $sides $side]} {
            lassign [dict get $sides $side] margin value limit lane bits_per_lane
            lappend cells [format "%-8s %7.3f %6.2f %7.3f" $lane $value $limit $margin]
            set count [expr {max($count, $bits_per_lane)}]
        } else {
            lappend cells [format "%-8s %7s %6s %7s" - - - -]
        }
    }
    set direction [expr {[dict get $group_direction $group] eq "input" ? "in" : "out"}]
    puts [format "%-11s %-4s %5d   %s   %s" $group $direction $count {*}$cells]
}
puts ""

if {$failed || $unmeasured} {
    puts "BUDGET FAIL $corner"
    exit 1
}
puts "BUDGET PASS $corner"
