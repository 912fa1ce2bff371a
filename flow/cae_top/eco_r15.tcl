# Release 1.5 on a copy of release 1.4's routed top: spare cells cut from their tie nets and wired
# into live nets by metal and via edits alone (edits in ECO_EDITS)

set started [clock milliseconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]

proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    set shapes {}
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lappend shapes [list via [$via getName] [$shape xMin] [$shape yMin]]
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort $shapes]
}

proc wire_length {net} {
    set length 0
    foreach shape [wire_shapes $net] {
        if {[lindex $shape 0] eq "via"} continue
        lassign $shape layer x0 y0 x1 y1
        incr length [expr {max($x1 - $x0, $y1 - $y0)}]
    }
    return [expr {$length / double([[ord::get_db_block] getDefUnits])}]
}

proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\[ \\\[ \] \\\]} $name]]
    }
    return $net
}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
    }
    return $inst
}

proc cell_record {inst} {
    lassign [$inst getLocation] x y
    list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]
}

# Start: every cell's master and place, and every net's wires
set start_wires {}
foreach net [$block getNets] {
    dict set start_wires [$net getName] [wire_shapes $net]
}
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [cell_record $inst]
}

# Global routes of the start
# The top's route hooks stay out, since their antenna and timing repairs add cells.
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
global_route -start_incremental

# Edits
set edits {}
proc eco_pin {inst pin net} {
    lappend ::edits [list $inst $pin $net]
}
source $::env(ECO_EDITS)

# New nets are those that an edit connects an output to
set driven {}
foreach edit $edits {
    lassign $edit inst_name pin_name net_name
    set inst [find_inst $inst_name]
    if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL" && [[$inst findITerm $pin_name] isOutputSignal]} {
        lappend driven $net_name
    }
}

set touched {}
set created {}
set dropped {}
set held {}
set used {}
set moved_pins {}

proc release {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::held $object
    }
}

foreach edit $edits {
    lassign $edit inst_name pin_name net_name
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 1500 "ECO: $inst_name is no cell of the design."
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        utl::error FLW 1501 "ECO: [$inst getName] has no pin $pin_name."
    }
    set spare [regexp {^spare_c([0-9]+)_} [$inst getName] -> cluster]
    if {!$spare && [$iterm isOutputSignal]} {
        utl::error FLW 1502 "ECO: [$inst getName]/$pin_name is the output of a live cell, which no edit may move."
    }

    # Target net: the cluster's tie high, a live net, or a new one
    if {$net_name eq "tie_high"} {
        if {!$spare} {
            utl::error FLW 1503 "ECO: [$inst getName] is no spare cell, so it has no tie of its own."
        }
        set tie [find_inst spare_c${cluster}_tiehi_0]
        set net [[$tie findITerm L_HI] getNet]
    } else {
        set net [find_net $net_name]
        if {$net eq "NULL"} {
            # A misspelt net stops the script here, since no edit drives it.
            if {[lsearch -exact $driven $net_name] < 0} {
                utl::error FLW 1504 "ECO: $net_name is no net of the design, and no edit drives it."
            }
            set net [odb::dbNet_create $block $net_name]
            lappend created $net_name
        }
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
            utl::error FLW 1505 "ECO: $net_name is no signal net."
        }
    }

    release $inst
    release $net
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {![$iterm isOutputSignal]} { release $old }
        $iterm disconnect
        if {[$iterm isOutputSignal]} {
            # A spare output hangs open on a net of its own, which goes with it
            if {[llength [$old getITerms]] + [llength [$old getBTerms]] > 0} {
                utl::error FLW 1506 "ECO: the output [$inst getName]/$pin_name is in use on [$old getName]."
            }
            lappend dropped [$old getName]
            odb::dbNet_destroy $old
        } else {
            lappend touched $old
        }
    }
    $iterm connect $net
    lappend touched $net
    if {$spare} {
        dict set used [$inst getName] $cluster
    } else {
        lappend moved_pins "[$inst getName]/$pin_name"
    }
}

# Every net that an edit touched has one driver and at least one load. A spare tie cell may be
# left with no load.
set touched [lsort -unique $touched]
foreach net $touched {
    set drivers 0
    set sinks 0
    set tie 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
            set tie [regexp {^spare_c[0-9]+_tie} [[$iterm getInst] getName]]
        } else {
            incr sinks
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr sinks }
    }
    if {$drivers != 1 || ($sinks == 0 && !$tie)} {
        utl::error FLW 1507 "ECO: [$net getName] has $drivers drivers and $sinks loads after the edits."
    }
}

foreach object $held {
    $object setDoNotTouch 1
}

# Wires of the touched nets
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
write_guides $::env(RESULTS_DIR)/route.guide

# Detailed route
# The touched nets are held under dont_touch while the router works, since its own antenna cure
# would otherwise put diodes on them, which are new cells. What it leaves is repaired by metal
# alone (jumpers to a higher layer) and routed again.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

proc route_held {nets arguments} {
    set released {}
    foreach net $nets {
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend released $net
        }
    }
    detailed_route {*}$arguments
    foreach net $released {
        $net setDoNotTouch 0
    }
}

route_held $touched $route_args

set antenna_rounds 0
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log] > 0} {
    repair_antennas -jumper_only
    route_held $touched $route_args
    set antenna_rounds 1
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
set violations [drt::detailed_route_num_drvs]

# Nets whose wires changed
set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    set before [expr {[dict exists $start_wires $name] ? [dict get $start_wires $name] : {}}]
    if {[wire_shapes $net] ne $before} { lappend changed $name }
    dict unset start_wires $name
}
dict for {name shapes} $start_wires {
    if {$shapes ne {}} { lappend changed $name }
}

# Cells: none added, removed, moved, turned or resized
set cell_changes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend cell_changes "added $name"
    } elseif {[cell_record $inst] ne [dict get $start_cells $name]} {
        lappend cell_changes "changed $name"
    }
    dict unset start_cells $name
}
foreach name [dict keys $start_cells] {
    lappend cell_changes "removed $name"
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# Report
set report [open $::env(REPORTS_DIR)/eco.txt w]
puts $report "edits [llength $edits], live pins moved [llength $moved_pins]: $moved_pins"
puts $report "spare cells used [dict size $used]"
foreach name [lsort [dict keys $used]] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $report [format "  %-22s %-18s cluster %s at %.2f %.2f um" $name [[$inst getMaster] getName] \
        [dict get $used $name] [expr {$x / $units}] [expr {$y / $units}]]
}
puts $report "new nets [llength $created]"
foreach name $created {
    puts $report [format "  %-28s %8.1f um" $name [wire_length [find_net $name]]]
}
puts $report "open spare output nets removed [llength $dropped]"
set own [lsort [lmap net $touched {$net getName}]]
set others [lsort [lmap name $changed {expr {[lsearch -exact $own $name] < 0 ? $name : [continue]}}]]
puts $report "nets with changed wires [llength $changed]: the ECO's own [llength $own], others that the router moved [llength $others]"
puts $report "the ECO's own nets"
foreach name $own {
    puts $report "  $name"
}
puts $report "other nets whose wires changed"
foreach name $others {
    puts $report "  $name"
}
puts $report "cells added, removed, moved or resized [llength $cell_changes]"
foreach change $cell_changes {
    puts $report "  $change"
}
puts $report "antenna repair rounds $antenna_rounds, antenna violations $antennas"
puts $report "router violations $violations"
puts $report "time [format %.1f $seconds] s on $::env(NUM_CORES) threads"
close $report
utl::info FLW 1508 "ECO: [dict size $used] spare cells, [llength $changed] nets with changed wires,\
    $violations router violations, [format %.1f $seconds] s."

if {$violations > 0 || $antennas > 0} {
    utl::error FLW 1509 "ECO: $violations router and $antennas antenna violations are left."
}
if {[llength $cell_changes] > 0} {
    utl::error FLW 1510 "ECO: the route changed [llength $cell_changes] cells, first [lindex $cell_changes 0]."
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
