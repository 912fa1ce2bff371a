# Diodes at the lanes' edges
# A lane's abstract states no antenna area, so the router can't see what its gates and wires
# add. A diode stands beside each lane input pin, and beside each top gate that a lane output
# drives, before global routing.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

# The clock trunk's nets are dont_touch, and take their diodes all the same
proc add_diode {block master net x y name} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $held
}

foreach lane [$block getInsts] {
    if {![[$lane getMaster] isBlock]} continue
    set box [$lane getBBox]
    foreach iterm [$lane getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [$iterm getBBox]
        if {[$iterm isInputSignal]} {
            # Just outside the lane's edge, level with the pin
            set y [$pin yMin]
            if {[$pin xMin] <= [$box xMin]} {
                set x [expr {[$box xMin] - 4 * $dbu}]
            } else {
                set x [expr {[$box xMax] + 2 * $dbu}]
            }
            add_diode $block $diode $net $x $y "lane_diode_[incr count]"
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
                set cell [[$sink getInst] getBBox]
                add_diode $block $diode $net [$cell xMax] [$cell yMin] "lane_diode_[incr count]"
            }
        }
    }
}
utl::info FLW 960 "Lane edges: $count diodes added."

global_connect
detailed_placement
check_placement -verbose
