# Release 1.5's pins on a taller outline
# Every pin keeps the edge, layer and order that release 1.0's placement gave it (RELEASE_PINS),
# which releases 1.1 to 1.5 keep. Its place along the edge is scaled into the new outline: a west or
# east pin within its lane's band, a north or south pin across the width. The scale is over 1 on
# every edge, so no two pins meet or swap.
source [file dirname [info script]]/pins.tcl

lassign $::env(RELEASE_DIE) release_width release_height
set release_bottoms $::env(RELEASE_LANE_BOTTOMS)
set release_lane_height $::env(RELEASE_LANE_HEIGHT)

set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Old band of lane k to the new one, 2 um in from each end as pins.tcl sets them
proc scale_band {y old_bottom old_height new_bottom new_top} {
    set fraction [expr {($y - $old_bottom - 2.0) / ($old_height - 4.0)}]
    return [expr {$new_bottom + 2.0 + $fraction * ($new_top - $new_bottom - 4.0)}]
}

set stream [open $::env(RELEASE_PINS)]
set placed [dict create]
set count 0
while {[gets $stream line] >= 0} {
    if {![regexp {^place_pin -pin_name (\S+) -layer (\S+) -location \{(\S+) (\S+)\}} $line -> name layer x y]} {
        continue
    }

    if {$x < 1.0 || $x > $release_width - 1.0} {
        # West or east: find the lane whose band holds the pin
        set edge [expr {$x < 1.0 ? "west" : "east"}]
        set lane -1
        foreach index {0 1 2 3} old_bottom $release_bottoms {
            if {$y >= $old_bottom && $y <= $old_bottom + $release_lane_height} { set lane $index }
        }
        if {$lane < 0} {
            utl::error FLW 1610 "Scaled pins: $name at y = $y um lies in no lane's band."
        }
        set new_top [lindex $tops $lane]
        if {$edge eq "east" && $lane == 0 && [info exists ::env(PIX_OUT_NORTH)]} {
            set new_top $die_height
        }
        set new_y [scale_band $y [lindex $release_bottoms $lane] $release_lane_height \
            [lindex $bottoms $lane] $new_top]
        set new_y [expr {0.42 * round($new_y / 0.42)}]
        set new_x [expr {$edge eq "west" ? $x : $die_width - ($release_width - $x)}]
        set key "$edge $layer $new_y"
    } else {
        # North or south: across the width
        set edge [expr {$y < 1.0 ? "south" : "north"}]
        set new_x [expr {0.48 * round($x * $die_width / $release_width / 0.48)}]
        set new_y [expr {$edge eq "south" ? $y : $die_height - ($release_height - $y)}]
        set key "$edge $layer $new_x"
    }

    if {[dict exists $placed $key]} {
        utl::error FLW 1611 "Scaled pins: $name and [dict get $placed $key] meet at $key."
    }
    dict set placed $key $name
    place_pin -pin_name $name -layer $layer -location [list $new_x $new_y] -force_to_die_boundary
    incr count
}
close $stream
utl::info FLW 1612 "Scaled pins: $count of release 1.0's pins placed in order on the new outline."
