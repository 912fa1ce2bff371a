# The port stations' clocks one trunk level ahead of the lanes
# The east stations capture the lanes' outputs, which come about 0.8 ns after a lane's pin at the
# fast corner, and the west stations and the fetch port's beat register capture input ports,
# whose budgets count from the mean arrival with a minimum of 0 ns. The east branches, and the
# taps of the clock gates, whose trees are the deepest, take the input of their lane tap instead
# of its output. The west strip taps, with the hops and station controls that launch into the
# lanes, stay on the lane taps, and each trunk buffer then drives 8 pins at most.
#
# A gated tree that still comes over 0.3 ns after the mean arrival of the top's registers at the
# slow corner moves one level further, to the trunk's root. The sequencer's configuration copy is
# such a tree: 248 registers along a millimetre of the north strip behind one gate.

set block [ord::get_db_block]
foreach index {0 1 2 3} {
    set lane_tap [$block findInst clk_lane_tap$index]
    set lane_net [[$lane_tap findITerm X] getNet]
    set trunk_net [[$lane_tap findITerm A] getNet]
    set moved {}
    foreach iterm [$lane_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [$inst isBlock]} continue
        set ahead [expr {[string match clk_east_branch* [$inst getName]] || [string match clk_gate_tap* [$inst getName]]}]
        if {!$ahead} continue
        set held [list [$inst isDoNotTouch] [$lane_net isDoNotTouch] [$trunk_net isDoNotTouch]]
        foreach object [list $inst $lane_net $trunk_net] { $object setDoNotTouch 0 }
        $iterm disconnect
        $iterm connect $trunk_net
        foreach object [list $inst $lane_net $trunk_net] flag $held { $object setDoNotTouch $flag }
        lappend moved [$inst getName]
    }
    utl::info FLW 965 "Clock ahead: [join $moved {, }] moved ahead of [$lane_tap getName]."
}

# Deep gated trees to the root
source [file dirname [info script]]/lane_arrival.tcl
set ::clock_tree_built 1
source $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set registers [top_registers]
set total 0.0
foreach pin $registers { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
set mean [expr {$total / [llength $registers]}]
set root_net [[[$block findInst clk_trunk_root] findITerm X] getNet]
foreach inst [$block getInsts] {
    if {![string match clk_gate_tap* [$inst getName]]} continue
    set input [$inst findITerm A]
    set driver [lindex [lmap iterm [[$input getNet] getITerms] {
        expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]}}] 0]
    if {$driver ni {clk_trunk_upper clk_trunk_lower}} continue
    set gate [lindex [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
    set late 0.0
    set count 0
    foreach pin [get_fanout -from [get_pins [$gate getName]/GCLK] -endpoints_only] {
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {$count == 0 || $late / $count - $mean <= 0.3} continue
    set net [$input getNet]
    set held [list [$inst isDoNotTouch] [$net isDoNotTouch] [$root_net isDoNotTouch]]
    foreach object [list $inst $net $root_net] { $object setDoNotTouch 0 }
    $input disconnect
    $input connect $root_net
    foreach object [list $inst $net $root_net] flag $held { $object setDoNotTouch $flag }
    utl::info FLW 967 [format "Clock ahead: %s, %d registers %.3f ns after the mean at the slow corner,\
        moved to the root." [$inst getName] $count [expr {$late / $count - $mean}]]
}

# East branches to the root where their stations come too late for the lanes
# A lane's outputs reach its east station 0.79 ns after the lane's pin at the fast corner at the
# earliest (the view's clock-to-output), and the station must be clocked 0.15 ns before that for
# hold with its margin. A branch whose data registers come later than 0.64 ns after their lane's
# pin at the fast corner starts at the trunk's root instead. A grade may set its own limit
# (EAST_AHEAD_LIMIT) from its lane's view and budgets.
set east_limit 0.64
if {[info exists ::env(EAST_AHEAD_LIMIT)]} { set east_limit $::env(EAST_AHEAD_LIMIT) }
foreach index {0 1 2 3} {
    set first [$block findInst clk_east_branch${index}_1]
    if {$first eq "NULL"} continue
    set lane_pin [get_property [get_pins u_lane$index/clk] arrival_min_rise]
    set total 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match clk_gate_tap${index}_* [$inst getName]]} continue
        set input_driver [lindex [lmap iterm [[[$inst findITerm A] getNet] getITerms] {
            expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]}}] 0]
        if {![string match clk_east_branch* $input_driver]} continue
        set gate [lindex [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
        foreach pin [get_fanout -from [get_pins [$gate getName]/GCLK] -endpoints_only] {
            set total [expr {$total + [get_property $pin arrival_min_rise]}]
            incr count
        }
    }
    if {$count == 0} continue
    set after [expr {$total / $count - $lane_pin}]
    if {$after <= $east_limit} {
        utl::info FLW 977 [format "Clock ahead: east station %d clocked %.3f ns after its lane's pin at the fast corner." $index $after]
        continue
    }
    set input [$first findITerm A]
    set net [$input getNet]
    set held [list [$first isDoNotTouch] [$net isDoNotTouch] [$root_net isDoNotTouch]]
    foreach object [list $first $net $root_net] { $object setDoNotTouch 0 }
    $input disconnect
    $input connect $root_net
    foreach object [list $first $net $root_net] flag $held { $object setDoNotTouch $flag }
    utl::info FLW 977 [format "Clock ahead: east station %d clocked %.3f ns after its lane's pin at the fast\
        corner, its branch moved to the root." $index $after]
}
estimate_parasitics -placement

# Fanout of the trunk after the moves
foreach name {clk_trunk_root clk_trunk_upper clk_trunk_lower clk_lane_tap0 clk_lane_tap1 clk_lane_tap2 clk_lane_tap3} {
    set loads [llength [lmap iterm [[[[$block findInst $name] findITerm X] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$loads > 8} { utl::error FLW 974 "Clock ahead: $name drives $loads pins, over the fanout limit of 8." }
}
