# Clock trunk of the top
# An H of equal branches in the west strip takes clk from its pin to one tap beside each lane's
# clock pin, and each tap drives that pin alone. Every top register and clock gate hangs on a
# strip tap of its lane's band: the west tap stands beside the lane tap, and the east tap at
# the end of a branch that runs east along the channel under the lane. Each lane and its
# stations thus share the trunk down to their lane tap. The clock-tree step builds only the
# trees behind the clock gates and below the strip taps, and clock_balance.tcl then delays
# each strip tap to its lane.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set trunk_x 40.0
set repeater_distance 450.0
set gate_tap_fanout 64

proc um {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }

proc trunk_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block ${name}_out]
    $output_net setSigType CLOCK
    [$inst findITerm X] connect $output_net
    return $output_net
}

# Lanes and their clock pins, north to south
set lanes {}
set pin_y {}
foreach index {0 1 2 3} {
    set lane [$block findInst u_lane$index]
    if {$lane eq "NULL"} { utl::error FLW 940 "Clock trunk: u_lane$index not found." }
    lassign [[$lane findITerm clk] getAvgXY] found x y
    if {!$found} { utl::error FLW 941 "Clock trunk: no shape on u_lane$index/clk." }
    lappend lanes $lane
    lappend pin_y [um $y]
}
set column [[lindex $lanes 0] getBBox]
set column_west [um [$column xMin]]
set column_east [um [$column xMax]]
set middle_x [expr {($column_west + $column_east) / 2}]
set east_x [expr {$column_east + 40.0}]

# Sinks of clk: the lanes' pins, the top's registers and clock gates
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm getInst] ni $lanes} { lappend sinks $iterm }
    $iterm disconnect
}

# Trunk: root at the middle of the four pins, one buffer for each pair, one tap for each lane
set upper_y [expr {([lindex $pin_y 0] + [lindex $pin_y 1]) / 2}]
set lower_y [expr {([lindex $pin_y 2] + [lindex $pin_y 3]) / 2}]
set root_y [expr {($upper_y + $lower_y) / 2}]

set root_net [trunk_buffer clk_trunk_root sg13g2_buf_16 $trunk_x $root_y $clock_net]
set upper_net [trunk_buffer clk_trunk_upper sg13g2_buf_16 $trunk_x $upper_y $root_net]
set lower_net [trunk_buffer clk_trunk_lower sg13g2_buf_16 $trunk_x $lower_y $root_net]

set lane_taps {}
foreach index {0 1 2 3} lane $lanes {
    set parent [expr {$index < 2 ? $upper_net : $lower_net}]
    set tap_net [trunk_buffer clk_lane_tap$index sg13g2_buf_16 $trunk_x [lindex $pin_y $index] $parent]
    [$lane findITerm clk] connect $tap_net
    lappend lane_taps $tap_net
}

# Strip taps
# The east branch leaves the lane tap, drops to the channel under the lane (the south strip
# for lane 3) and runs east in it, with a repeater every 450 um at most.
set strip_taps {}
foreach index {0 1 2 3} lane $lanes tap_net $lane_taps {
    set y [lindex $pin_y $index]
    lappend strip_taps [trunk_buffer clk_west_tap$index sg13g2_buf_16 $trunk_x [expr {$y - 8.0}] $tap_net]

    set channel_y [expr {[um [[$lane getBBox] yMin]] - 15.12}]
    set drop [expr {$y - $channel_y}]
    set length [expr {$drop + $east_x - $trunk_x}]
    set steps [expr {int(ceil($length / $repeater_distance))}]
    set net $tap_net
    for {set step 1} {$step < $steps} {incr step} {
        set along [expr {$length * $step / $steps}]
        if {$along <= $drop} {
            set position [list $trunk_x [expr {$y - $along}]]
        } else {
            set position [list [expr {$trunk_x + $along - $drop}] $channel_y]
        }
        set net [trunk_buffer clk_east_branch${index}_$step sg13g2_buf_16 {*}$position $net]
    }
    lappend strip_taps [trunk_buffer clk_east_tap$index sg13g2_buf_16 $east_x $channel_y $net]
}

# Sinks by band and side: the channel between two lanes is split at its middle, the north strip
# joins lane 0 and the south strip lane 3
proc band_of {y lanes} {
    for {set index 0} {$index < 3} {incr index} {
        set upper_bottom [um [[[lindex $lanes $index] getBBox] yMin]]
        set lower_top [um [[[lindex $lanes [expr {$index + 1}]] getBBox] yMax]]
        if {$y >= ($lower_top + $upper_bottom) / 2} { return $index }
    }
    return 3
}
# A clock gate with a large tree gets a tap of its own beside its strip tap, so that its tree
# neither waits for nor holds back the rest of the strip
set counts [lrepeat 8 0]
set gate_taps {}
foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set band [band_of [um $y] $lanes]
    set tap [expr {2 * $band + ([um $x] > $middle_x ? 1 : 0)}]
    set inst [$iterm getInst]
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL" && [llength [[$gated getNet] getITerms]] > $gate_tap_fanout} {
        set side [expr {$tap % 2 ? "east" : "west"}]
        set strip [$block findInst clk_${side}_tap$band]
        lassign [$strip getLocation] strip_x strip_y
        set name clk_gate_tap${band}_[llength $gate_taps]
        set net [trunk_buffer $name sg13g2_buf_16 [um $strip_x] [um $strip_y] [[$strip findITerm A] getNet]]
        $iterm connect $net
        lappend gate_taps $name
        utl::info FLW 943 "Clock trunk: $name drives [$inst getName] at the $side strip tap of lane $band."
        continue
    }
    $iterm connect [lindex $strip_taps $tap]
    lset counts $tap [expr {[lindex $counts $tap] + 1}]
}
foreach net $strip_taps count $counts {
    utl::info FLW 942 "Clock trunk: [$net getName] drives $count sinks."
}

foreach inst [$block getInsts] {
    if {[string match clk_*tap* [$inst getName]] || [string match clk_trunk_* [$inst getName]] ||
        [string match clk_east_branch* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
foreach net [concat [list $root_net $upper_net $lower_net] $lane_taps] {
    set_dont_touch [get_nets [$net getName]]
}

# Trees behind the clock gates first, so that the trees below the strip taps count the time
# behind each gate; the ring clock's own tree comes with the second pass
set ring_net [[$block findBTerm ring_clk] getNet]
set gated_nets {}
foreach iterm [concat $sinks [$ring_net getITerms]] {
    set inst [$iterm getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated_nets

set tree_nets [concat [lmap net $strip_taps { $net getName }] [list [$ring_net getName]]]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
