# Lanes in one column, lane 0 to the north, all R0
# The column starts 60 um from the west edge and 60.48 um from the south edge, and the lanes
# are 30.24 um apart (eight rows), so that each starts on a row of the top.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set west_strip 60.0
set south_strip 60.48
set channel 30.24

set lanes {}
for {set index 0} {$index < 4} {incr index} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst getName] eq "u_lane$index"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 930 "Lane column: [llength $found] instances of u_lane$index, one expected."
    }
    lappend lanes [lindex $found 0]
}

set y $south_strip
foreach inst [lreverse $lanes] {
    place_macro -macro_name [$inst getName] -location [list $west_strip $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + double([[$inst getMaster] getHeight]) / $dbu + $channel}]
}

# The channels between lanes hold repeaters only: global placement keeps out, while repair
# and legalization may still put buffers there.
set previous ""
foreach inst [lreverse $lanes] {
    if {$previous ne ""} {
        set lower [$previous getBBox]
        set upper [$inst getBBox]
        set blockage [odb::dbBlockage_create $block [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
        $blockage setSoft
    }
    set previous $inst
}

