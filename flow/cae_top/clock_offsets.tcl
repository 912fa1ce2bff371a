# Strip taps delayed on purpose, on the global routes
# A station sits between a port, whose budget counts from the mean clock arrival with a minimum
# of 0 ns, and a lane. Balanced to its lane it misses hold on one side by a few tens of
# picoseconds, and hold repair then puts a delay cell on each of its bits. The top's taps start a
# trunk level ahead of the lanes (clock_ahead.tcl), and each is then delayed by whole buffers to
# where the fewest of the paths that it launches or captures stay under the hold margin at the
# fast corner, while every one of them keeps its setup floor at the slow corner. A delay buffer
# counts as much as ten hold cells, since it switches with the clock.
#
# The step times each tap as it stands and with one delay buffer more. The slack of an endpoint
# moves with the tap's clock by the share that the trial shows (-1 for a register that the tap
# clocks, +1 for one that it launches, 0 for the rest), and each choice of buffers is priced from
# that. It reads the global routes, since on the placement's estimate the trunk and the east
# branches came up to 0.3 ns apart from them at the slow corner.

set block [ord::get_db_block]
set ::offset_master sg13g2_buf_4
set ::hold_margin $::env(HOLD_SLACK_MARGIN)
set ::setup_floor 0.5
set ::buffer_price 10
set ::most_buffers 8
set ::window_early 0.35
set ::window_late 0.40
if {[info exists ::env(OFFSET_WINDOW)]} { lassign $::env(OFFSET_WINDOW) ::window_early ::window_late }
set ::window_flat [expr {[info exists ::env(OFFSET_WINDOW_MEAN)] && $::env(OFFSET_WINDOW_MEAN) eq "flat"}]
set ::mean_cap 1.93
set ::mean_weight 1
if {[info exists ::env(OFFSET_MEAN_WEIGHT)]} { set ::mean_weight $::env(OFFSET_MEAN_WEIGHT) }
set ::derate_early 0.95
set ::derate_late 1.05

# Each edit is routed again before it is timed
proc settle {} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}
global_route -start_incremental

# Timing with the tree: ports count from the mean arrival
set ::clock_tree_built 1
source $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
settle

# Endpoints that a tap's clock can move
set ::endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach lane [get_cells u_lane*] {
    foreach pin [get_pins -of_objects $lane -filter "direction == input"] {
        if {![string match */clk [get_full_name $pin]]} { lappend ::endpoints $pin }
    }
}
utl::info FLW 960 "Clock offsets: [llength $::endpoints] endpoints timed."

# Port budgets count from the mean arrival of the top's registers. The constraints name one
# register near the mean as the reference, and a tap that holds it would carry every port with
# it. The reference is kept through the step, and the slack of a port path is corrected by how
# far the reference lies from the mean as it stands.
source [file dirname [info script]]/lane_arrival.tcl
set ::reference [lindex [at_mean_arrival clk] 3]
set ::core_registers [top_registers]
set ::outputs {}
foreach pin [all_outputs] { dict set ::outputs $pin 1 }
set ::from_inputs {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] { dict set ::from_inputs $pin 1 }
utl::info FLW 966 "Clock offsets: ports counted from [get_full_name $::reference],\
    [dict size $::from_inputs] ends behind inputs."

# Ends that capture from a lane output can be held to more hold slack than the margin
# (OFFSET_LANE_HOLD), so that the top asks no more of a lane's outputs than their budget gives.
set ::lane_hold 0.0
set ::lane_fed {}
if {[info exists ::env(OFFSET_LANE_HOLD)]} {
    set ::lane_hold $::env(OFFSET_LANE_HOLD)
    set outputs [get_pins -of_objects [get_cells u_lane*] -filter "direction == output"]
    foreach pin [get_fanout -from $outputs -endpoints_only] { dict set ::lane_fed $pin 1 }
    utl::info FLW 995 "Clock offsets: [dict size $::lane_fed] ends behind lane outputs held to\
        $::lane_hold ns more hold slack."
}

proc mean_offsets {} {
    set early 0.0
    set late 0.0
    foreach pin $::core_registers {
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
    }
    set count [llength $::core_registers]
    list [expr {$early / $count - [get_property $::reference arrival_min_rise]}] \
        [expr {$late / $count - [get_property $::reference arrival_max_rise]}]
}

# Output ports are held to flat timing's mean, which the lanes move later
proc slacks {} {
    lassign [mean_offsets] fast slow
    set flat [expr {max(0.0, [flat_mean_shift $::core_registers])}]
    set found {}
    foreach pin $::endpoints {
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold eq "" || $setup eq "" || $hold > 1e20 || $setup > 1e20} continue
        if {[dict exists $::outputs $pin]} {
            set hold [expr {$hold - $fast - $flat}]
            set setup [expr {$setup + $slow}]
        } elseif {[dict exists $::from_inputs $pin]} {
            set hold [expr {$hold + $fast}]
            set setup [expr {$setup - $slow}]
        }
        if {[dict exists $::lane_fed $pin]} {
            set hold [expr {$hold - $::lane_hold}]
        }
        dict set found $pin [list $hold $setup]
    }
    return $found
}

proc leaf_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master] || [string match *lgcp* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend pins {*}[leaf_pins [$output getNet]] }
            }
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $pins
}

# Mean arrival of a tap's registers: early at the fast corner, late at the slow one
proc arrivals {tap} {
    set pins [leaf_pins [[[[ord::get_db_block] findInst $tap] findITerm X] getNet]]
    set early 0.0
    set late 0.0
    set earliest 1e9
    set latest -1e9
    foreach pin $pins {
        set pin_early [get_property [get_pins $pin] arrival_min_rise]
        set pin_late [get_property [get_pins $pin] arrival_max_rise]
        set early [expr {$early + $pin_early}]
        set late [expr {$late + $pin_late}]
        set earliest [expr {min($earliest, $pin_early)}]
        set latest [expr {max($latest, $pin_late)}]
    }
    set count [llength $pins]
    list [expr {$early / $count}] [expr {$late / $count}] $count $earliest $latest
}

# Mean arrival of all the top's registers of clk, early at the fast corner and late at the slow one
proc core_mean {} {
    set early 0.0
    set late 0.0
    foreach pin $::core_registers {
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
    }
    set count [llength $::core_registers]
    list [expr {$early / $count}] [expr {$late / $count}]
}

# Delay buffers stand behind a tap, where it stands, so that an edit never touches the trunk's own
# nets, whose routes are long and shared by the other taps of the band.
proc first_delay {tap} {
    set net [[[[ord::get_db_block] findInst $tap] findITerm X] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match ${tap}_delay* [[$iterm getInst] getName]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc delay_tap {tap} {
    set block [ord::get_db_block]
    set inst [$block findInst $tap]
    set output [$inst findITerm X]
    set net [$output getNet]
    set index 1
    while {[$block findInst ${tap}_delay$index] ne "NULL"} { incr index }
    set name ${tap}_delay$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::offset_master] $name]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set between [odb::dbNet_create $block ${name}_in]
    $between setSigType CLOCK
    set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $output disconnect
    $output connect $between
    [$buffer findITerm A] connect $between
    [$buffer findITerm X] connect $net
    $inst setDoNotTouch [lindex $held 0]
    $net setDoNotTouch [lindex $held 1]
    $buffer setDoNotTouch 1
}

proc undelay_tap {tap} {
    set block [ord::get_db_block]
    set inst [$block findInst $tap]
    set buffer [first_delay $tap]
    set between [[$inst findITerm X] getNet]
    set net [[$buffer findITerm X] getNet]
    set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $buffer setDoNotTouch 0
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $between
    [$inst findITerm X] connect $net
    $inst setDoNotTouch [lindex $held 0]
    $net setDoNotTouch [lindex $held 1]
}

# Price of a choice: endpoints under the hold margin, buffers, any setup floor broken, and
# registers pushed out of the window around the mean arrival that ports allow (each 10 ps out
# weighs as much as 100 hold cells). The sign-off allows 0.5 ns either side. The window keeps
# 0.1 ns of that for the change from global routes to extraction, and 0.15 ns on the early side,
# where flat timing's mean, which the lanes move later, leaves less room. The top's mean arrival
# at the slow corner is held to 1.93 ns, 0.07 ns under release 1.2's aim of 2 ns, at the same
# price for each 10 ps over it. The 140 MHz grade centres the window on flat timing's mean at
# each corner instead (OFFSET_WINDOW_MEAN=flat), where the lanes' registers are counted too.
proc price {shares base shift_fast shift_slow buffers window} {
    set cost [expr {$::buffer_price * $buffers}]
    dict for {name share} $shares {
        lassign [dict get $base $name] hold setup hold_share setup_share
        if {$hold + $hold_share * $shift_fast < $::hold_margin} { incr cost }
        if {$setup >= $::setup_floor && $setup + $setup_share * $shift_slow < $::setup_floor} { incr cost 1000 }
    }
    lassign $window earliest_fast latest_fast earliest_slow latest_slow weight mean_slow window_weight
    set out [expr {$::mean_weight * max(0.0, ($mean_slow + $weight * $shift_slow) / $::derate_late - $::mean_cap)}]
    foreach {earliest latest shift scale} [list $earliest_fast $latest_fast $shift_fast $::derate_early \
        $earliest_slow $latest_slow $shift_slow $::derate_late] {
        set moved [expr {$shift * (1.0 - $window_weight)}]
        set low [expr {($earliest + $moved) / $scale}]
        set high [expr {($latest + $moved) / $scale}]
        set out [expr {$out + max(0.0, $high - $::window_late, -$low - $::window_early)}]
    }
    return [expr {$cost + round(10000 * $out)}]
}

set taps {}
foreach inst [$block getInsts] {
    if {[regexp {^clk_(west|east|gate)_tap[0-3](_[0-9]+)?$} [$inst getName]]} {
        set count [llength [leaf_pins [[$inst findITerm X] getNet]]]
        if {$count > 0} { lappend taps [list [$inst getName] $count] }
    }
}
set taps [lsort -index 1 -integer -decreasing [lsort -index 0 $taps]]

# Passes over the taps until none changes, four at most
for {set pass 1} {$pass <= 4} {incr pass} {
set changed 0
foreach entry $taps {
    lassign $entry tap count
    set before [slacks]
    lassign [arrivals $tap] early late count earliest latest
    lassign [core_mean] mean_fast mean_slow
    set weight [expr {double($count) / [llength $::core_registers]}]
    set window_fast $mean_fast
    set window_slow $mean_slow
    set window_weight $weight
    if {$::window_flat} {
        lassign [flat_mean_shifts $::core_registers] shift_fast shift_slow
        set window_fast [expr {$mean_fast + $shift_fast}]
        set window_slow [expr {$mean_slow + $shift_slow}]
        set window_weight [expr {double($count) / ([llength $::core_registers] + $::lane_registers * 4)}]
    }
    set window [list [expr {$earliest - $window_fast}] [expr {$early - $window_fast + ($early - $earliest)}] \
        [expr {$late - $window_slow - ($latest - $late)}] [expr {$latest - $window_slow}] \
        $weight $mean_slow $window_weight]

    # Trial: one delay buffer more, then each one less that the tap has
    delay_tap $tap
    settle
    set trial [slacks]
    lassign [arrivals $tap] early_buffer late_buffer
    undelay_tap $tap
    set step_fast [expr {$early_buffer - $early}]
    set step_slow [expr {$late_buffer - $late}]

    set fewer [list [list 0 0.0 0.0]]
    while {[first_delay $tap] ne "NULL"} {
        undelay_tap $tap
        settle
        lassign [arrivals $tap] early_fewer late_fewer
        lappend fewer [list [llength $fewer] [expr {$early_fewer - $early}] [expr {$late_fewer - $late}]]
    }
    for {set index 1} {$index < [llength $fewer]} {incr index} { delay_tap $tap }

    # Endpoints that the tap moves, with their share of its shift
    set shares {}
    set base {}
    dict for {name values} $before {
        if {![dict exists $trial $name]} continue
        lassign $values hold setup
        lassign [dict get $trial $name] hold_trial setup_trial
        set hold_share [expr {($hold_trial - $hold) / $step_fast}]
        set setup_share [expr {($setup_trial - $setup) / $step_slow}]
        if {abs($hold_share) < 0.2 && abs($setup_share) < 0.2} continue
        dict set shares $name 1
        dict set base $name [list $hold $setup $hold_share $setup_share]
    }

    # Paths that the tap captures (share -1) and launches (share +1)
    set captured {}
    set launched {}
    dict for {name values} $base {
        lassign $values hold setup hold_share
        if {$hold_share < -0.5} {
            lappend captured [list $hold $name]
        } elseif {$hold_share > 0.5} {
            lappend launched [list $hold $name]
        }
    }
    foreach side {captured launched} {
        set worst [lindex [lsort -real -index 0 [set $side]] 0 1]
        if {$worst ne ""} {
            utl::info FLW 964 "Clock offsets: $tap $side, worst [get_full_name $worst] from\
                [get_full_name [get_property [find_timing_paths -path_delay min -to $worst] startpoint]]."
        }
        set values [lsort -real [lmap entry [set $side] { lindex $entry 0 }]]
        set under [llength [lmap value $values { expr {$value < $::hold_margin ? 1 : [continue]} }]]
        set low [expr {[llength $values] ? [format %.3f [lindex $values 0]] : "-"}]
        set middle [expr {[llength $values] ? [format %.3f [lindex $values [expr {[llength $values] / 2}]]] : "-"}]
        utl::info FLW 963 "Clock offsets: $tap $side [llength $values] ends, $under under the hold margin,\
            least hold slack $low ns, median $middle ns."
    }

    set best {}
    foreach option $fewer {
        lassign $option removed removed_fast removed_slow
        for {set added 0} {$added <= ($removed ? 0 : $::most_buffers)} {incr added} {
            set shift_fast [expr {$removed_fast + $added * $step_fast}]
            set shift_slow [expr {$removed_slow + $added * $step_slow}]
            set cost [price $shares $base $shift_fast $shift_slow [expr {$added - $removed}] $window]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $removed $added] }
        }
    }
    lassign $best cost removed added
    set kept [price $shares $base 0.0 0.0 0 $window]

    for {set index 0} {$index < $removed} {incr index} { undelay_tap $tap }
    for {set index 0} {$index < $added} {incr index} { delay_tap $tap }
    if {$removed || $added} { incr changed }
    settle
    lassign [arrivals $tap] early_after late_after
    utl::info FLW 962 [format "Clock offsets: %s, %d registers, %d endpoints moved; %d delay buffers\
        removed, %d added, %+.3f ns fast and %+.3f ns slow; price %d as it stood, %d as chosen." \
        "$tap (pass $pass)" $count [dict size $shares] $removed $added [expr {$early_after - $early}] \
        [expr {$late_after - $late}] $kept $cost]
}
utl::info FLW 973 "Clock offsets: pass $pass changed $changed taps."
if {!$changed} break
}
global_route -end_incremental
