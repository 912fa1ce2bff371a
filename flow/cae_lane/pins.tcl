# Lane pins
# Every pin lies on the west or east edge within the logic band, above the SRAM row. The west
# edge takes pixel in, write, sequencer, test, clock and reset, the east edge pixel out.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]

set sram_height 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sram_height [expr {max($sram_height, double([[$inst getMaster] getHeight]) / $dbu)}]
    }
}
set band_bottom [expr {double([$core yMin]) / $dbu + $sram_height + 10.0}]
set band_top [expr {double([$core yMax]) / $dbu - 5.0}]
set band "[format %.2f $band_bottom]-[format %.2f $band_top]"

# Pixel out goes east; a grade may send more port groups there (LANE_EAST_PINS)
set east_patterns {pix_out_*}
if {[info exists ::env(LANE_EAST_PINS)]} { set east_patterns $::env(LANE_EAST_PINS) }

set west {}
set east {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} continue
    set side west
    foreach pattern $east_patterns {
        if {[string match $pattern $name]} { set side east }
    }
    if {$side eq "east"} {
        lappend east $name
    } else {
        lappend west $name
    }
}
set_io_pin_constraint -region left:$band -pin_names $west
set_io_pin_constraint -region right:$band -pin_names $east

# Clock at the middle of the band, so that the top's trunk reaches the four lanes alike
set clock_y [expr {0.42 * round(($band_bottom + $band_top) / 2 / 0.42)}]
place_pin -pin_name clk -layer Metal3 -location [list [expr {double([$die xMin]) / $dbu}] $clock_y] \
    -force_to_die_boundary
