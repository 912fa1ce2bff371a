# Strip taps delayed to their lanes
# A lane's registers are clocked at its pin plus the insertion delay that its timing view gives,
# taken as the mean of the view's earliest and latest register.
# Each strip tap is balanced at both corners: a tap whose registers come late moves up the
# trunk, and one whose registers come early gets a chain of delay buffers. The error weighed is
# the larger of the fast corner's and the slow corner's times 0.4, the ratio of a buffer's delay
# at the two corners, since wire-heavy branches are late at the fast corner against the lane's
# cell-heavy tree. Arrivals are read with both corners loaded: the late ones are the slow
# corner's and the early ones the fast corner's.

set block [ord::get_db_block]
set ::derate_late 1.05
set ::derate_early 0.95
set ::delay_master sg13g2_buf_8
set ::corner_ratio 0.2
set ::lane_delay_limit 0.6
set ::delay_counts [dict create]

# The mean of the earliest and latest register that the view gives, at its smallest input slew
proc view_insertion {files} {
    foreach file $files {
        if {![string match *cae_lane* $file]} { continue }
        set text [read [set channel [open $file]]]
        close $channel
        set total 0.0
        foreach kind {min max} {
            set start [string first "timing_type : ${kind}_clock_tree_path" $text]
            if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)} $text -> value]} {
                utl::error FLW 950 "Clock balance: no ${kind}_clock_tree_path in $file."
            }
            set total [expr {$total + $value}]
        }
        return [expr {$total / 2}]
    }
    utl::error FLW 951 "Clock balance: no lane timing view among $files."
}
set ::slow_insertion [view_insertion $::env(SLOW_LIB_FILES)]
set ::fast_insertion [view_insertion $::env(FAST_LIB_FILES)]
utl::info FLW 952 "Clock balance: lane insertion $::slow_insertion ns slow, $::fast_insertion ns fast."

proc leaf_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master] || [string match *lgcp* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend pins {*}[leaf_pins [$output getNet]] }
            }
        } else {
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $pins
}

proc mean_arrival {pins property} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property [get_pins $pin] $property]}] }
    return [expr {$total / [llength $pins]}]
}

# Late error at the slow corner and early error at the fast one, stations against the lane
proc errors {tap pins lane} {
    set late [expr {[get_property [get_pins $lane/clk] arrival_max_rise] + \
        $::derate_late * $::slow_insertion - [mean_arrival $pins arrival_max_rise]}]
    set early [expr {[get_property [get_pins $lane/clk] arrival_min_rise] + \
        $::derate_early * $::fast_insertion - [mean_arrival $pins arrival_min_rise]}]
    return [list $late $early]
}

# Moves a pin of a trunk buffer to another net; the trunk's cells and nets are dont_touch
proc move_input {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held [list [$inst isDoNotTouch] [$old isDoNotTouch] [$net isDoNotTouch]]
    foreach object [list $inst $old $net] { $object setDoNotTouch 0 }
    $iterm disconnect
    $iterm connect $net
    foreach object [list $inst $old $net] flag $held { $object setDoNotTouch $flag }
}

proc weighed {late early} {
    expr {max(abs($late) * $::corner_ratio, abs($early))}
}

# Delay buffers ahead of a pin, placed where the pin's cell stands
proc delay_buffer {iterm prefix count} {
    set block [ord::get_db_block]
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
        set net [$iterm getNet]
        dict incr ::delay_counts $prefix
        set name ${prefix}_delay[dict get $::delay_counts $prefix]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::delay_master] $name]
        $buffer setLocation [expr {[$inst isBlock] ? $x - 20 * [$block getDefUnits] : $x}] $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_out]
        $output setSigType CLOCK
        [$buffer findITerm X] connect $output
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$buffer findITerm A] connect $net
        $net setDoNotTouch $held
        move_input $iterm $output
        $buffer setDoNotTouch 1
    }
}

# Takes the last delay buffer ahead of a pin out again
proc remove_delay_buffer {iterm} {
    set buffer [lindex [lmap pin [[$iterm getNet] getITerms] {
        expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]}}] 0]
    set input [[$buffer findITerm A] getNet]
    set output [$iterm getNet]
    move_input $iterm $input
    $buffer setDoNotTouch 0
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

set taps {}
foreach inst [$block getInsts] {
    if {[regexp {^clk_(west|east|gate)_tap([0-3])(_[0-9]+)?$} [$inst getName] -> side band]} {
        lappend taps [list [$inst getName] $band]
    }
}
# Lanes delayed alike
# A strip tap can be raised up the trunk or delayed, but the east stations' trees (a branch of
# about 2 mm and a clock gate behind it) may still come later than the lanes' own trees. The
# four lane pins then get the same chain of delay buffers, as long as minimizes the registers
# left late at the fast corner (each counted by how late it is), with at most 0.6 ns added at
# the slow corner.
proc late_registers {taps pins_of} {
    set total 0.0
    foreach entry $taps {
        lassign $entry tap index
        set pins [dict get $pins_of $tap]
        lassign [errors $tap $pins u_lane$index] late early
        set total [expr {$total + [llength $pins] * max(0.0, -$early)}]
    }
    return $total
}
set pins_of [dict create]
foreach entry $taps {
    lassign $entry tap index
    dict set pins_of $tap [leaf_pins [[[$block findInst $tap] findITerm X] getNet]]
    lassign [errors $tap [dict get $pins_of $tap] u_lane$index] late early
    utl::info FLW 955 [format "Clock balance: %s as the tree step left it, early by %.3f ns slow and\
        %.3f ns fast." $tap $late $early]
}
set lane_pins [lmap index {0 1 2 3} { [$block findInst u_lane$index] findITerm clk }]
set before [get_property [get_pins u_lane0/clk] arrival_max_rise]
set best_count 0
set best_cost [late_registers $taps $pins_of]
set count 0
while {1} {
    foreach iterm $lane_pins { delay_buffer $iterm lane_clock 1 }
    estimate_parasitics -placement
    incr count
    set added [expr {[get_property [get_pins u_lane0/clk] arrival_max_rise] - $before}]
    if {$added > $::lane_delay_limit} { break }
    set cost [late_registers $taps $pins_of]
    if {$cost < $best_cost - 1.0} {
        set best_count $count
        set best_cost $cost
    }
    if {$count >= 12} { break }
}
for {} {$count > $best_count} {incr count -1} {
    foreach iterm $lane_pins { remove_delay_buffer $iterm }
}
estimate_parasitics -placement
utl::info FLW 954 [format "Clock balance: %d delay buffers ahead of each lane pin, %.3f ns at the slow corner." \
    $best_count [expr {[get_property [get_pins u_lane0/clk] arrival_max_rise] - $before}]]

foreach entry [lsort -index 0 $taps] {
    lassign $entry tap index
    set pins [leaf_pins [[[$block findInst $tap] findITerm X] getNet]]
    if {[llength $pins] == 0} { continue }
    lassign [errors $tap $pins u_lane$index] late early
    set initial [list $late $early]

    # A tap whose registers come late moves up the trunk, one buffer at a time, while that
    # lowers the weighed error
    set raised 0
    while {$early < 0} {
        set input [[$block findInst $tap] findITerm A]
        set driver [lindex [lmap iterm [[$input getNet] getITerms] {
            expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        if {$driver eq "" || ![string match clk_* [$driver getName]]} { break }
        set before [$input getNet]
        move_input $input [[$driver findITerm A] getNet]
        estimate_parasitics -placement
        lassign [errors $tap $pins u_lane$index] late_after early_after
        if {[weighed $late_after $early_after] >= [weighed $late $early]} {
            move_input $input $before
            estimate_parasitics -placement
            break
        }
        set late $late_after
        set early $early_after
        incr raised
    }

    # One delay buffer gives the step at each corner, and the rest follow from it
    set added 0
    if {$early > 0 && $late > 0} {
        delay_buffer [[$block findInst $tap] findITerm A] $tap 1
        estimate_parasitics -placement
        lassign [errors $tap $pins u_lane$index] late_after early_after
        set step_late [expr {$late - $late_after}]
        set step_early [expr {$early - $early_after}]
        set best 0
        for {set count 1} {$count <= 40} {incr count} {
            set cost [weighed [expr {$late_after - $count * $step_late}] [expr {$early_after - $count * $step_early}]]
            if {$cost < [weighed [expr {$late_after - $best * $step_late}] [expr {$early_after - $best * $step_early}]]} {
                set best $count
            }
        }
        if {$best > 0} {
            delay_buffer [[$block findInst $tap] findITerm A] $tap $best
            estimate_parasitics -placement
        }
        set added [expr {$best + 1}]
        lassign [errors $tap $pins u_lane$index] late early
    }
    utl::info FLW 953 [format "Clock balance: %s, %d registers, early by %.3f ns slow and %.3f ns fast;\
        raised %d, %d delay buffers; early by %.3f ns slow and %.3f ns fast." $tap [llength $pins] \
        {*}$initial $raised $added $late $early]
}
