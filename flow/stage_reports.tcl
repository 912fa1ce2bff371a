# Views and checks of the placed design
# The DEF and netlist serve the pictures, early sign-off and the equivalence proof; the reports
# are read by scripts/check_flow_reports.

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

# Constraints
set setup [open $reports/3_place_check_setup.rpt w]
puts $setup "check_setup -verbose"
close $setup
check_setup -verbose >> $reports/3_place_check_setup.rpt

# Placement, macros included
set placement [open $reports/3_place_check_placement.rpt w]
if {[catch {check_placement -verbose} message]} {
    puts $placement "check_placement failed: $message"
} else {
    puts $placement "check_placement: clean"
}
set die [$block getDieArea]
puts $placement "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $placement "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient]\
        [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $placement

# Supply: every supply pin on a net, every net one connected grid
set supply [open $reports/3_place_supply.rpt w]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            puts $supply "unconnected [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
# Each supply pin shape of a macro meets a via up to the grid of its own net
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set vias {}
        foreach wire [[$iterm getNet] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
                if {[[[$box getBlockVia] getBottomLayer] getName] eq [lindex [split $::env(MACRO_SUPPLY_LAYERS) -] 0]} {
                    lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set rects {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set rect [odb::Rect]
                $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                $transform apply $rect
                lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        # A shape counts as reached if a via lands on it, or if it overlaps a reached shape of
        # the same pin (the views cut one strap into pieces).
        set reached {}
        set unreached $rects
        set grown 1
        while {$grown} {
            set grown 0
            set left {}
            foreach rect $unreached {
                lassign $rect x1 y1 x2 y2
                set hit 0
                foreach other [concat $vias $reached] {
                    lassign $other a1 b1 a2 b2
                    if {$a1 < $x2 && $a2 > $x1 && $b1 < $y2 && $b2 > $y1} { set hit 1; break }
                }
                if {$hit} { lappend reached $rect; set grown 1 } else { lappend left $rect }
            }
            set unreached $left
        }
        set shapes [llength $rects]
        set reached [llength $reached]
        puts $supply "macro pin [$inst getName]/[[$iterm getMTerm] getName] [expr {$shapes - $reached}] of $shapes shapes unreached"
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/3_place_grid_$net.rpt} message]} {
        puts $supply "grid $net failed: $message"
    } else {
        puts $supply "grid $net connected"
    }
}
close $supply
