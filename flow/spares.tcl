# Spare-cell clusters for metal-only ECOs
# Each point of SPARE_POINTS (x,y,clock in um) gets one cluster of SPARE_CELLS, stacked in rows of
# at most SPARE_ROW_WIDTH around the point and fixed in place, so that the placers work around
# them. Every input is tied through a tie cell of the cluster, never to a rail, so that a metal
# edit can cut it loose. The register's clock pin goes on the named clock before the tree is
# built, so that the tree takes it as a sink. Run right after the first global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Kinds, in the order in which they are stacked: name, master, count
set kinds {
    dff   sg13g2_sdfrbpq_1 1
    mux2  sg13g2_mux2_1    1
    xor2  sg13g2_xor2_1    1
    buf   sg13g2_buf_2     1
    aoi21 sg13g2_a21oi_1   1
    oai21 sg13g2_o21ai_1   1
    inv   sg13g2_inv_1     2
    nand2 sg13g2_nand2_1   1
    nor2  sg13g2_nor2_1    1
    tielo sg13g2_tielo     3
    tiehi sg13g2_tiehi     1
}
set tie_fanout 7
set row_width [expr {round($::env(SPARE_ROW_WIDTH) * $dbu)}]

# Rows by their y, to snap the clusters to
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set site_width [[$row getSite] getWidth]
    lappend rows [list $row_y $row_x [expr {$row_x + [$row getSiteCount] * $site_width}] $site_width [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Hard obstacles: macros and hardened blocks, with a margin of one row
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] - $row_height}] [expr {[$box yMin] - $row_height}] \
            [expr {[$box xMax] + $row_height}] [expr {[$box yMax] + $row_height}]]
    }
}
proc overlaps {x0 y0 x1 y1} {
    foreach box $::spare_obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
    }
    return 0
}
set ::spare_obstacles $obstacles

# Rows can be cut into pieces at one height: take the nearest piece that holds x
proc row_at {x y} {
    set best ""
    foreach row $::spare_rows {
        lassign $row row_y row_x0 row_x1
        if {$x < $row_x0 || $x > $row_x1} continue
        if {$best eq "" || abs($row_y - $y) < abs([lindex $best 0] - $y)} { set best $row }
    }
    return $best
}
proc row_above {row x} {
    foreach candidate $::spare_rows {
        lassign $candidate row_y row_x0 row_x1
        if {$row_y > [lindex $row 0] && $x >= $row_x0 && $x <= $row_x1} { return $candidate }
    }
    return ""
}
set ::spare_rows $rows

set cluster 0
set placed 0
foreach point $::env(SPARE_POINTS) {
    lassign [split $point ,] point_x point_y clock
    set prefix [format spare_c%02d $cluster]
    incr cluster
    set clock_net [[$block findBTerm $clock] getNet]
    if {$clock_net eq "NULL"} {
        utl::error FLW 970 "Spares: no net on clock port $clock for $prefix."
    }

    # Cells of the cluster
    set cells {}
    foreach {kind master_name count} $kinds {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { utl::error FLW 971 "Spares: no master $master_name." }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
            lappend cells [list $kind $inst]
        }
    }

    # Rows of at most SPARE_ROW_WIDTH, one site apart, centred on the point
    set lines {{}}
    set width 0
    foreach cell $cells {
        set cell_width [[[lindex $cell 1] getMaster] getWidth]
        if {$width > 0 && $width + $cell_width > $row_width} {
            lappend lines {}
            set width 0
        }
        lset lines end [concat [lindex $lines end] [list [lindex $cell 1]]]
        set width [expr {$width + $cell_width + [lindex $rows 0 3]}]
    }
    set center_x [expr {round($point_x * $dbu)}]
    set center_y [expr {round($point_y * $dbu)}]
    set row [row_at $center_x [expr {$center_y - ([llength $lines] * $row_height) / 2}]]
    foreach line $lines {
        if {$row eq ""} { utl::error FLW 976 "Spares: no row for $prefix at ($point_x, $point_y) um." }
        lassign $row row_y row_x0 row_x1 site_width orient
        set row [row_above $row $center_x]
        set line_width 0
        foreach inst $line { set line_width [expr {$line_width + [[$inst getMaster] getWidth] + $site_width}] }
        set x [expr {$center_x - $line_width / 2}]
        set x [expr {$row_x0 + (($x - $row_x0) / $site_width) * $site_width}]
        if {$x < $row_x0 || $x + $line_width > $row_x1} {
            utl::error FLW 972 "Spares: $prefix does not fit in its row at y [expr {double($row_y) / $dbu}] um."
        }
        if {[overlaps $x $row_y [expr {$x + $line_width}] [expr {$row_y + $row_height}]]} {
            utl::error FLW 973 "Spares: $prefix lies on a macro or block at ($point_x, $point_y) um."
        }
        foreach inst $line {
            $inst setOrient $orient
            $inst setLocation $x $row_y
            $inst setPlacementStatus FIRM
            set x [expr {$x + [[$inst getMaster] getWidth] + $site_width}]
            incr placed
        }
    }

    # Ties: the reset through the tie-high cell, every other input but the clock through the
    # tie-low cells, seven pins to a cell
    set low_nets {}
    set high_net ""
    foreach cell $cells {
        lassign $cell kind inst
        if {$kind eq "tielo" || $kind eq "tiehi"} {
            set net [odb::dbNet_create $block [$inst getName]_net]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { $iterm connect $net }
            }
            if {$kind eq "tielo"} { lappend low_nets $net } else { set high_net $net }
        }
    }
    set low_count 0
    foreach cell $cells {
        lassign $cell kind inst
        if {$kind eq "tielo" || $kind eq "tiehi"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$kind eq "dff" && $pin eq "CLK"} {
                $iterm connect $clock_net
            } elseif {$kind eq "dff" && $pin eq "RESET_B"} {
                $iterm connect $high_net
            } else {
                set net [lindex $low_nets [expr {$low_count / $tie_fanout}]]
                if {$net eq ""} { utl::error FLW 974 "Spares: $prefix has too few tie-low cells." }
                $iterm connect $net
                incr low_count
            }
        }
    }

    foreach net [concat $low_nets [list $high_net]] { $net setDoNotTouch 1 }

    # The register stays free of dont_touch until the tree is built, since the tree builder
    # stops on a dont_touch sink
    foreach cell $cells {
        lassign $cell kind inst
        if {$kind ne "dff"} { $inst setDoNotTouch 1 }
    }
}
global_connect
utl::info FLW 975 "Spares: $cluster clusters, $placed cells."
