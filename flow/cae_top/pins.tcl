# Top pins by edge, taps in order from north to south
# Pixel in on the west and pixel out on the east, each tap beside its own lane; fetch on the
# north edge; ring, test, ring clock and ring reset on the south edge; clk and rst_n at
# mid-height on the west, in the middle channel where the clock trunk branches.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

proc um {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }
proc bits {bus low count} {
    set names {}
    for {set bit $low} {$bit < $low + $count} {incr bit} { lappend names "$bus\[$bit\]" }
    return $names
}

set lanes {}
foreach index {0 1 2 3} {
    set inst [$block findInst u_lane$index]
    if {$inst eq "NULL"} { utl::error FLW 931 "Top pins: u_lane$index not found." }
    lappend lanes $inst
}

# Until the floorplan step has placed the lanes, their rows follow from the master's height and
# the column of macros.tcl: a south strip of 60.48 um and channels of 30.24 um.
set south_strip 60.48
set channel 30.24
set bottoms {}
set tops {}
foreach index {0 1 2 3} inst $lanes {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        set height [um [[$inst getMaster] getHeight]]
        set bottom [expr {$south_strip + (3 - $index) * ($height + $channel)}]
    } else {
        set box [$inst getBBox]
        set bottom [um [$box yMin]]
        set height [um [$box dy]]
    }
    lappend bottoms $bottom
    lappend tops [expr {$bottom + $height}]
    set band "[format %.2f [expr {$bottom + 2.0}]]-[format %.2f [expr {$bottom + $height - 2.0}]]"

    set west [concat [bits pix_in_data [expr {96 * $index}] 96] \
        [lmap name {pix_in_valid pix_in_line_start pix_in_line_end pix_in_swath_start pix_in_swath_end} {
            string cat $name "\[$index\]"}]]
    set_io_pin_constraint -region left:$band -pin_names $west

    set east [concat [bits pix_out_pixel [expr {96 * $index}] 96] [bits pix_out_region [expr {64 * $index}] 64] \
        [bits pix_out_threshold [expr {192 * $index}] 192] \
        [lmap name {pix_out_valid pix_out_line_start pix_out_line_end pix_out_swath_start pix_out_swath_end} {
            string cat $name "\[$index\]"}]]
    # A grade may let tap 0's outputs run on up the east edge beside the north strip
    # (PIX_OUT_NORTH), where lane 0's east station spills over the top of the lane.
    set east_band $band
    if {$index == 0 && [info exists ::env(PIX_OUT_NORTH)]} {
        set east_band "[format %.2f [expr {$bottom + 2.0}]]-[format %.2f [expr {[um [$die yMax]] - 2.0}]]"
    }
    set_io_pin_constraint -region right:$east_band -pin_names $east
}

set north {}
set south {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match fetch_* $name]} { lappend north $name }
    if {[regexp {^(ring_|scan_|test_mode)} $name]} { lappend south $name }
}
set_io_pin_constraint -region top:* -pin_names $north
set_io_pin_constraint -region bottom:* -pin_names $south

# Clock and reset in the middle channel, between lanes 1 and 2
set channel_y [expr {([lindex $bottoms 1] + [lindex $tops 2]) / 2}]
set west_x [um [$die xMin]]
place_pin -pin_name clk -layer Metal3 -location [list $west_x [expr {0.42 * round($channel_y / 0.42)}]] \
    -force_to_die_boundary
place_pin -pin_name rst_n -layer Metal3 -location [list $west_x [expr {0.42 * round(($channel_y - 4.2) / 0.42)}]] \
    -force_to_die_boundary
