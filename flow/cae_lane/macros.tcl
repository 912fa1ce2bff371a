# SRAM row along the south edge of the core
# West to east: run bank 0, run bank 1, threshold bank 0, threshold bank 1, 20 um apart. The
# macros' pins lie on their south edge, so each is mirrored about x (MX) to face the logic band.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site_width 0.48
set macro_gap 20.0
set pin_side_halo 3.78
set outer_halo 2.0

set row {}
foreach bank {run_bank0 run_bank1 threshold_bank0 threshold_bank1} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*u_${bank}\[./\]*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 920 "SRAM row: [llength $found] macros found for $bank, one expected."
    }
    lappend row [lindex $found 0]
}

# Centered in the core's width, on the site grid
set row_width [expr {3 * $macro_gap}]
foreach inst $row {
    set row_width [expr {$row_width + double([[$inst getMaster] getWidth]) / $dbu}]
}
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set x [expr {$core_x + $site_width * round(($core_width - $row_width) / 2 / $site_width)}]

foreach inst $row {
    place_macro -macro_name [$inst getName] -location [list $x $core_y] -orientation MX -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu + $macro_gap}]
}

# Keep-outs: hard blockages in the gaps, up to the lower of the two neighbours, a row above
# each macro's pin edge, and a little beside the row's ends.
proc keep_out {block dbu x1 y1 x2 y2} {
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
set previous ""
foreach inst $row {
    set box [$inst getBBox]
    set x1 [expr {double([$box xMin]) / $dbu}]
    set x2 [expr {double([$box xMax]) / $dbu}]
    set top [expr {double([$box yMax]) / $dbu}]
    keep_out $block $dbu $x1 $top $x2 [expr {$top + $pin_side_halo}]
    if {$previous ne ""} {
        set left [$previous getBBox]
        set lower [expr {min($top, double([$left yMax]) / $dbu)}]
        keep_out $block $dbu [expr {double([$left xMax]) / $dbu}] $core_y $x1 $lower
    }
    set previous $inst
}
set first [[lindex $row 0] getBBox]
set last [[lindex $row end] getBBox]
keep_out $block $dbu [expr {double([$first xMin]) / $dbu - $outer_halo}] $core_y \
    [expr {double([$first xMin]) / $dbu}] [expr {double([$first yMax]) / $dbu}]
keep_out $block $dbu [expr {double([$last xMax]) / $dbu}] $core_y \
    [expr {double([$last xMax]) / $dbu + $outer_halo}] [expr {double([$last yMax]) / $dbu}]
