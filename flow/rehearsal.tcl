# Spare inverter pair put into a live net of a routed level by metal and via edits alone

set started [clock milliseconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design rehearsal_start.odb rehearsal_start.sdc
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

proc center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
    lassign [center $from] x0 y0
    lassign [center $to] x1 y1
    format %.1f [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDefUnits])}]
}

proc pin_name {pin} {
    if {[string match *dbBTerm* $pin]} { return [$pin getName] }
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# Wires of the start
set start_wires {}
foreach net [$block getNets] {
    dict set start_wires [$net getName] [wire_shapes $net]
}
set start_cells [llength [$block getInsts]]

# Global routes of the start
# The level's route hooks stay out, since their antenna and timing repairs add cells.
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/rehearsal_congestion.rpt
global_route -start_incremental

# Live net, its driver and its loads
set net_name $::env(REHEARSAL_NET)
set live [$block findNet $net_name]
if {$live eq "NULL"} {
    set live [$block findNet [string map {\[ \\\[ \] \\\]} $net_name]]
}
if {$live eq "NULL" || [$live getSigType] ne "SIGNAL" || [$live isSpecial]} {
    utl::error FLW 1400 "Rehearsal: $net_name is no signal net of the design."
}
set net_name [$live getName]

set driver ""
set loads {}
foreach iterm [$live getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver $iterm
    } else {
        lappend loads $iterm
    }
}
foreach bterm [$live getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
    } else {
        lappend loads $bterm
    }
}
if {$driver eq "" || [llength $loads] == 0} {
    utl::error FLW 1401 "Rehearsal: $net_name has no driver or no load."
}

set moved $loads
if {[env_var_exists_and_non_empty REHEARSAL_LOADS]} {
    set moved {}
    foreach wanted $::env(REHEARSAL_LOADS) {
        set found ""
        foreach load $loads {
            if {[string map {\\ {}} [pin_name $load]] eq [string map {\\ {}} $wanted]} { set found $load }
        }
        if {$found eq ""} {
            utl::error FLW 1402 "Rehearsal: $wanted is no load of $net_name."
        }
        lappend moved $found
    }
}

# Spare inverters of the cluster and their tie net
set cluster $::env(REHEARSAL_CLUSTER)
set inverters {}
foreach index {0 1} {
    set inst [$block findInst ${cluster}_inv_$index]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_inv_1"} {
        utl::error FLW 1403 "Rehearsal: ${cluster}_inv_$index is no sg13g2_inv_1 of the design."
    }
    lappend inverters $inst
}
lassign $inverters first second

set tie_nets {}
foreach inst $inverters {
    set tie_net [[$inst findITerm A] getNet]
    set tie_driver ""
    if {$tie_net ne "NULL"} {
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal]} { set tie_driver [$iterm getInst] }
        }
    }
    if {$tie_driver eq "" || ![string match ${cluster}_tie* [$tie_driver getName]]} {
        utl::error FLW 1404 "Rehearsal: the input of [$inst getName] is not tied by a cell of $cluster."
    }
    lappend tie_nets $tie_net
}

# An open output may still hang on a net of its own, which goes with it
set dropped {}
foreach inst $inverters {
    set output [$inst findITerm Y]
    set old [$output getNet]
    if {$old eq "NULL"} continue
    if {[llength [$old getITerms]] + [llength [$old getBTerms]] > 1} {
        utl::error FLW 1405 "Rehearsal: the output of [$inst getName] is in use on [$old getName]."
    }
    lappend dropped [$old getName]
}

# odb refuses to connect a pin of a cell or net under dont_touch (ODB-0369), and the spares are
# held so. Each is released for the edit alone.
set held {}
set edited [concat $inverters $tie_nets [list $live]]
foreach load $moved {
    if {![string match *dbBTerm* $load]} { lappend edited [$load getInst] }
}
foreach object $edited {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
    }
}

# Pair in series
foreach inst $inverters {
    set old [[$inst findITerm Y] getNet]
    if {$old eq "NULL"} continue
    [$inst findITerm Y] disconnect
    odb::dbNet_destroy $old
}
set inverted [odb::dbNet_create $block ${net_name}_spare_0]
set restored [odb::dbNet_create $block ${net_name}_spare_1]
if {$inverted eq "NULL" || $restored eq "NULL"} {
    utl::error FLW 1406 "Rehearsal: the nets ${net_name}_spare_0 and _1 are there already."
}
[$first findITerm A] disconnect
[$first findITerm A] connect $live
[$first findITerm Y] connect $inverted
[$second findITerm A] disconnect
[$second findITerm A] connect $inverted
[$second findITerm Y] connect $restored
foreach load $moved {
    $load disconnect
    $load connect $restored
}

foreach object $held {
    $object setDoNotTouch 1
}

# Wires of the touched nets
set touched [lsort -unique [concat [list $live $inverted $restored] $tie_nets]]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/rehearsal_congestion.rpt

# Detailed route
# The touched nets are held under dont_touch while the router works, since its own antenna cure
# would otherwise put diodes on them, which are new cells. What it leaves is repaired by metal
# alone and routed again.
set route_args [list -output_drc $::env(REPORTS_DIR)/rehearsal_route_drc.rpt -verbose 1]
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
if {[check_antennas -report_file $::env(REPORTS_DIR)/rehearsal_antennas.log] > 0} {
    repair_antennas -jumper_only
    route_held $touched $route_args
    set antenna_rounds 1
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/rehearsal_antennas.log]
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
set cells [llength [$block getInsts]]
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# Report
set report [open $::env(REPORTS_DIR)/rehearsal.txt w]
puts $report "live net $net_name, driven by [pin_name $driver]"
puts $report "spare cells"
foreach inst $inverters {
    lassign [$inst getLocation] x y
    puts $report "  [$inst getName] at [expr {$x / $units}] [expr {$y / $units}] um"
}
puts $report "  [$first getName] [distance $first $driver] um from the driver"
foreach load $moved {
    puts $report "  [$second getName] [distance $second $load] um from [pin_name $load]"
}
puts $report "loads moved [llength $moved] of [llength $loads]"
puts $report "new nets [$inverted getName] [$restored getName]"
puts $report "tie nets [lsort -unique [lmap net $tie_nets {$net getName}]]"
if {[llength $dropped] > 0} {
    puts $report "open output nets removed $dropped"
}
puts $report "nets with changed wires [llength $changed]"
foreach name [lsort $changed] {
    puts $report "  $name"
}
puts $report "cells $start_cells before, $cells after"
puts $report "antenna repair rounds $antenna_rounds, antenna violations $antennas"
puts $report "router violations $violations"
puts $report "time [format %.1f $seconds] s on $::env(NUM_CORES) threads"
close $report
utl::info FLW 1407 "Rehearsal: $net_name through $cluster, [llength $changed] nets with changed wires,\
    $violations router violations, [format %.1f $seconds] s."

if {$violations > 0 || $antennas > 0} {
    utl::error FLW 1408 "Rehearsal: $violations router and $antennas antenna violations are left."
}
if {$cells != $start_cells} {
    utl::error FLW 1409 "Rehearsal: the route changed the cell count from $start_cells to $cells."
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/rehearsal_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
