# Release 1.1 ECO on release 1.0's routed top: REV and LANE_MASK in the ring node

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDefUnits]

# Global routes of the start, so that only the nets that the ECO changes are routed again
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
global_route -start_incremental

# Cells and nets of release 1.0
set start_insts [$block getInsts]
set start_names {}
foreach inst $start_insts {
    dict set start_names [$inst getName] 1
}
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}
utl::info FLW 960 "ECO start: [llength $start_insts] cells."

proc escaped {name} {
    string map {\[ \\\[ \] \\\]} $name
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Ring node registers by their RTL names (a register is named after its RTL bit, then a $)
proc register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0 && [$inst findITerm SCD] ne "NULL"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 961 "ECO: [llength $found] registers are named $name, not one."
    }
    return [lindex $found 0]
}

proc register_q {name} {
    [[register $name] findITerm Q] getNet
}

# ECO logic, read from its netlist: cells with their pin connections, and the ports
set netlist [open $::env(ECO_LOGIC)]
set text [read $netlist]
close $netlist
regsub -all {//[^\n]*|/\*.*?\*/} $text " " text

set logic_cells {}
set statement_pattern {^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$}
foreach statement [split $text ";"] {
    if {![regexp $statement_pattern $statement -> master name pins]} continue
    if {$master in {module input output wire}} continue
    set connections {}
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[\w$]+(?:\[\d+\])?)\s*\)} $pins] {
        dict set connections $pin [string trimleft $net \\]
    }
    dict set logic_cells [string trimleft $name \\] [list $master $connections]
}
utl::info FLW 962 "ECO logic: [dict size $logic_cells] cells in $::env(ECO_LOGIC)."

# Register names of the patched top, for the new registers
set reference [open $::env(ECO_REFERENCE)]
set reference_text [read $reference]
close $reference

# Nets of release 1.0 that the ECO logic reads
set inputs {}
foreach bit {0 1} {
    dict set inputs frame_byte\[$bit\] [register_q u_ring.frame_byte\[$bit\]]
}
dict set inputs frame_hit [register_q u_ring.frame_hit]
dict set inputs frame_write [register_q u_ring.frame_write]
for {set bit 0} {$bit < 8} {incr bit} {
    dict set inputs reg_address\[$bit\] [register_q u_ring.reg_address\[$bit\]]
}

# The status synchronizer's outputs 19:4 are the lane levels
for {set bit 0} {$bit < 16} {incr bit} {
    dict set inputs lane_error_sync\[$bit\] [register_q u_ring.u_status_sync.stage2\[[expr {$bit + 4}]\]]
}

# D inputs that the ECO logic takes over
set takeovers {}
for {set bit 0} {$bit < 5} {incr bit} {
    set flop [register u_ring.ring_out_data\[$bit\]]
    dict set inputs ring_out_next\[$bit\] [[$flop findITerm D] getNet]
    dict set takeovers ring_out_next_eco\[$bit\] [list [$flop findITerm D]]
}
set flop [register u_ring.address_outside]
dict set inputs address_outside_next [[$flop findITerm D] getNet]
dict set takeovers address_outside_next_eco [list [$flop findITerm D]]

# The sticky flags read the gated levels in place of the synchronizer's outputs. Scan stays on
# the synchronizer's own output.
for {set bit 0} {$bit < 16} {incr bit} {
    set loads {}
    foreach iterm [[dict get $inputs lane_error_sync\[$bit\]] getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
        lappend loads $iterm
    }
    if {[llength $loads] == 0} {
        utl::error FLW 963 "ECO: lane level $bit feeds no sticky flag."
    }
    dict set takeovers lane_error_set\[$bit\] $loads
}

# Ring input pins, tapped later where their buffered copies pass nearest
set ring_inputs [list ring_in_frame]
for {set bit 0} {$bit < 8} {incr bit} {
    lappend ring_inputs ring_in_data\[$bit\]
}

# Cells and nets of the ECO logic
# New cells are named u_ring.eco_CELL, their nets u_ring.eco_net_NET, and the new registers as the
# patched top's synthesis names them.
set new_insts {}
set new_nets {}
set changed_nets {}
set flops {}
dict for {name cell} $logic_cells {
    lassign $cell master connections
    if {[regexp {^(\w+)\[(\d+)\]\$} $name -> register_name bit]} {
        if {![regexp "(u_ring\\.$register_name\\\[$bit\\\]\\\$\\S+)" $reference_text -> instance_name]} {
            utl::error FLW 964 "ECO: $register_name\[$bit\] is not in the patched top's netlist."
        }
        # Scan twin of the plain register
        set master [string map {sg13g2_dfrbpq sg13g2_sdfrbpq} $master]
        set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $instance_name]]
        dict set flops $name $inst
    } else {
        set inst [odb::dbInst_create $block [$db findMaster $master] "u_ring.eco_[string trim $name _]"]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 965 "ECO: cell $name ($master) could not be created."
    }
    lappend new_insts $inst
    dict set logic_cells $name [list $master $connections $inst]
}

proc logic_net {name} {
    global block new_nets inputs
    if {[dict exists $inputs $name]} {
        return [dict get $inputs $name]
    }
    set net_name "u_ring.eco_net_[string map {\[ _ \] {}} [string trim $name _]]"
    if {[regexp {^lane_mask\[(\d+)\]$} $name -> bit]} {
        set net_name [escaped u_ring.$name]
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        lappend new_nets $net
    }
    return $net
}

# Connect every pin but the clock, reset and scan pins, which come below
set ring_taps {}
dict for {name cell} $logic_cells {
    lassign $cell master connections inst
    dict for {pin net_name} $connections {
        if {$net_name in {ring_clk rst_n}} continue
        if {$net_name in $ring_inputs} {
            dict lappend ring_taps $net_name [$inst findITerm $pin]
            continue
        }
        set net [logic_net $net_name]
        [$inst findITerm $pin] connect $net
        lappend changed_nets $net
    }
}

# Hand the taken-over pins to the ECO's outputs
dict for {output loads} $takeovers {
    set net [logic_net $output]
    foreach iterm $loads {
        lappend changed_nets [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
    }
}

# Placement
# A cell that drives a taken-over pin sits at that pin's cell, so that release 1.0's path into it
# gains no wire. Every other new cell starts at the middle of the placed cells that it connects
# to, taken three times so that cells behind other new cells follow them.
set targets {}
set anchored {}
dict for {output loads} $takeovers {
    set net [logic_net $output]
    set driver [[driver_of $net] getInst]
    dict set targets [$driver getName] [center [[lindex $loads 0] getInst]]
    dict set anchored [$driver getName] 1
}
foreach pass {1 2 3} {
    foreach inst $new_insts {
        if {[dict exists $anchored [$inst getName]]} continue
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[dict exists $start_names [$peer getName]]} {
                    lappend points [center $peer]
                } elseif {[dict exists $targets [$peer getName]]} {
                    lappend points [dict get $targets [$peer getName]]
                }
            }
        }
        if {[llength $points] == 0} continue
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        dict set targets [$inst getName] [list $x $y]
    }
}

# Ring clock leaves of registers alone, with room under the fanout limit of 8
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_ring_clk [$net getName]]} continue
    set sinks [expr {[llength [$net getITerms]] - 1}]
    set registers [llength [lmap iterm [$net getITerms] {expr {[[$iterm getInst] findITerm SCD] ne "NULL" ? 1 : [continue]}}]]
    if {$sinks < 8 && $registers == $sinks} {
        dict set leaves [$net getName] [list $net [expr {8 - $sinks}]]
    }
}

# Each new register goes on the leaf with room whose buffer is nearest, among the registers of
# that leaf, and takes its reset and scan enable from the nets with room whose drivers are nearest.
proc sink_center {net} {
    global start_names
    set points {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [dict exists $start_names [[$iterm getInst] getName]]} {
            lappend points [center [$iterm getInst]]
        }
    }
    list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
         [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
}

proc nearest_net {nets location} {
    set best ""
    foreach net $nets {
        set gap [distance [center [[driver_of $net] getInst]] $location]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    return $best
}

proc load_count {net} {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - ([driver_of $net] ne "" ? 1 : 0)}
}

# Reset and scan enable nets of the ring node's registers, with room
set reset_nets {}
set enable_nets {}
foreach inst $start_insts {
    if {![string match u_ring.* [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
    set reset [[$inst findITerm RESET_B] getNet]
    set enable [[$inst findITerm SCE] getNet]
    if {$reset eq "NULL" || $enable eq "NULL"} {
        utl::warn FLW 974 "ECO: [$inst getName] has no reset or scan enable net."
        continue
    }
    set reset_driver [driver_of $reset]
    if {$reset_driver ne "" && ![string match sg13g2_tie* [[[$reset_driver getInst] getMaster] getName]]} {
        dict set reset_nets [$reset getName] $reset
    }
    dict set enable_nets [$enable getName] $enable
}

set stitched {}
dict for {name inst} $flops {
    set wanted [dict get $targets [$inst getName]]
    set room [lmap entry [dict values $leaves] {expr {[lindex $entry 1] > 0 ? [lindex $entry 0] : [continue]}}]
    set leaf [nearest_net $room $wanted]
    if {$leaf eq ""} {
        utl::error FLW 966 "ECO: no ring clock leaf has room for $name."
    }
    dict set leaves [$leaf getName] [list $leaf [expr {[lindex [dict get $leaves [$leaf getName]] 1] - 1}]]
    set place [sink_center $leaf]
    dict set targets [$inst getName] $place
    [$inst findITerm CLK] connect $leaf
    lappend changed_nets $leaf

    set reset [nearest_net [lmap net [dict values $reset_nets] {expr {[load_count $net] < 8 ? $net : [continue]}}] $place]
    [$inst findITerm RESET_B] connect $reset
    lappend changed_nets $reset

    set enable [nearest_net [lmap net [dict values $enable_nets] {expr {[load_count $net] < 8 ? $net : [continue]}}] $place]
    [$inst findITerm SCE] connect $enable
    lappend changed_nets $enable

    # Scan: into chain 11 right after a register of the same leaf, which is no synchronizer's
    # first stage, so that every first stage keeps its own second stage behind it
    set before ""
    foreach iterm [$leaf getITerms] {
        set peer [$iterm getInst]
        if {[$iterm isOutputSignal] || [$peer findITerm SCD] eq "NULL"} continue
        if {![dict exists $start_names [$peer getName]]} continue
        if {[string match $::env(SCAN_SYNC_FIRST_STAGES) [$peer getName]]} continue
        set next_scan [lmap load [[[$peer findITerm Q] getNet] getITerms] {
            expr {[[$load getMTerm] getName] eq "SCD" ? $load : [continue]}}]
        if {[llength $next_scan] == 1} {
            set before $peer
            break
        }
    }
    if {$before eq ""} {
        utl::error FLW 967 "ECO: no register on [$leaf getName] to stitch $name behind."
    }
    set previous [[$before findITerm Q] getNet]
    set next_scan [lindex $next_scan 0]
    $next_scan disconnect
    $next_scan connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect $previous
    lappend changed_nets $previous
    lappend stitched "[$inst getName] after [$before getName], before [[$next_scan getInst] getName]"
    utl::info FLW 968 "ECO: [$inst getName] on [$leaf getName], reset [$reset getName],\
        scan enable [$enable getName], chain after [$before getName]."
}

# Ring input taps: the buffered copy of each pin whose driver lies nearest to the tapping cells
proc buffered_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            lappend copies [[$inst findITerm X] getNet]
        }
    }
    return $copies
}

# Each tap is a buffer of the ECO's own, so that repair may buffer the new wire behind it, while
# the tapped copy only gains one load next to its driver.
dict for {port pins} $ring_taps {
    set points [lmap iterm $pins {dict get $targets [[$iterm getInst] getName]}]
    set location [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                       [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    set best ""
    foreach copy [lrange [buffered_copies [[$block findBTerm $port] getNet]] 1 end] {
        if {[load_count $copy] >= 8} continue
        set gap [distance [center [[driver_of $copy] getInst]] $location]
        if {$best eq "" || $gap < $best_gap} {
            set best $copy
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        utl::error FLW 976 "ECO: no buffered copy of $port has room for a load."
    }
    set name [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "u_ring.eco_tap_$name"]
    set tap [odb::dbNet_create $block "u_ring.eco_net_tap_$name"]
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $tap
    foreach iterm $pins {
        $iterm connect $tap
    }
    lappend new_insts $buffer
    lappend new_nets $tap
    lappend changed_nets $best
    dict set targets [$buffer getName] [center [[driver_of $best] getInst]]
    utl::info FLW 969 "ECO: $port tapped on [$best getName] for [llength $pins] pins."
}

# Every pin of the new cells is connected
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            utl::error FLW 970 "ECO: [$inst getName]/[[$iterm getMTerm] getName] is not connected."
        }
    }
}
global_connect

# Free sites
# Each new cell goes into the nearest run of fill cells that is wide enough for it, in a row near
# its target. Those fill cells come out, no start cell moves, and the gaps are filled again after
# routing.
set rows {}
foreach row [$block getRows] {
    dict set rows [lindex [$row getOrigin] 1] $row
}
set fill_rows {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {y fills} $fill_rows {
    dict set fill_rows $y [lsort -integer -index 0 $fills]
}
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set fill_removed 0
set displacements {}

proc place_in_fill {inst target} {
    global fill_rows rows row_height site_width fill_removed displacements
    set width [[$inst getMaster] getWidth]
    lassign $target target_x target_y
    set best ""
    set by_distance [lsort -integer -command [list apply {{ty a b} {
        expr {abs($a - $ty) - abs($b - $ty)}}} $target_y] [dict keys $fill_rows]]
    foreach y $by_distance {
        if {$best ne "" && abs($y + $row_height / 2 - $target_y) > $best_gap} break
        set run_start ""
        set run_end ""
        foreach fill [concat [dict get $fill_rows $y] [list {-1 -1 {}}]] {
            lassign $fill x_min x_max
            if {$run_end ne "" && $x_min == $run_end} {
                set run_end $x_max
                continue
            }
            if {$run_end ne "" && $run_end - $run_start >= $width} {
                set x [expr {min(max($target_x - $width / 2, $run_start), $run_end - $width)}]
                set x [expr {$run_start + (($x - $run_start) / $site_width) * $site_width}]
                set gap [expr {abs($x + $width / 2 - $target_x) + abs($y + $row_height / 2 - $target_y)}]
                if {$best eq "" || $gap < $best_gap} {
                    set best [list $x $y]
                    set best_gap $gap
                }
            }
            set run_start $x_min
            set run_end $x_max
        }
    }
    if {$best eq ""} {
        utl::error FLW 977 "ECO: no free sites for [$inst getName]."
    }
    lassign $best x y
    set kept {}
    foreach fill [dict get $fill_rows $y] {
        lassign $fill x_min x_max fill_inst
        if {$x_max > $x && $x_min < $x + $width} {
            odb::dbInst_destroy $fill_inst
            incr fill_removed
        } else {
            lappend kept $fill
        }
    }
    dict set fill_rows $y $kept
    $inst setOrient [[dict get $rows $y] getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend displacements $best_gap
}

foreach inst $new_insts {
    place_in_fill $inst [dict get $targets [$inst getName]]
}
check_placement -verbose

set new_names {}
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}

# Repair of what the ECO touched
# Every start cell and net is held, so that sizing and buffering act on the ECO's own nets alone.
# The new paths from the ring input pins to the response registers are short and need hold delay.
estimate_parasitics -placement
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {$net ni $new_nets && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}

set masters {}
foreach inst $new_insts {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The new wires run up to 2 mm along the west strip, between the ring node in the north strip,
# the lanes' status registers and the response registers, so they are buffered every 800 um.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 800
repair_timing -setup -setup_margin 1.5
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

set repair_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_names $name] && ![dict exists $new_names $name]} {
        lappend repair_insts $inst
        dict set new_names $name 1
        lappend new_insts $inst
    }
}
foreach inst $repair_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![dict exists $start_nets [$net getName]] && $net ni $new_nets} {
            lappend new_nets $net
        }
    }
}
utl::info FLW 972 "ECO repair: [llength $repair_insts] cells added."
foreach object $held {
    $object setDoNotTouch 0
}

# Resized new cells and the repair's buffers go into free sites again
foreach inst $new_insts {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        place_in_fill $inst [center $inst]
    }
}
check_placement -verbose
utl::info FLW 971 "ECO: $fill_removed fill cells taken out, new cells placed up to\
    [format %.1f [expr {[tcl::mathfunc::max {*}$displacements] / double($units)}]] um from their targets."

# Timing of the ECO's registers and of the registers that it feeds, on global routes
set endpoints {}
foreach inst $new_insts {
    if {[$inst findITerm SCD] ne "NULL"} { lappend endpoints "[$inst getName]/D" }
}
dict for {output loads} $takeovers {
    foreach iterm $loads {
        lappend endpoints "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min -to [get_pins $endpoints] -format end
    report_checks -corner $corner -path_delay max -to [get_pins $endpoints] -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Routing of every net whose pins changed, then of the new nets
set reroute [lsort -unique [concat $changed_nets $new_nets]]
set destroyed 0
foreach net $reroute {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
utl::info FLW 973 "ECO: [llength $reroute] nets to route, $destroyed of them routed before."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

# Antennas on the rerouted nets
for {set round 1} {$round <= 3 && [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log] > 0} {incr round} {
    repair_antennas -ratio_margin 30
    detailed_route {*}$route_args
}

# Fill around the new cells
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Record of the change
set record [open $::env(REPORTS_DIR)/eco.txt w]
puts $record "cells added [llength $new_insts] (logic [dict size $logic_cells], repair [llength $repair_insts])"
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts $record "  [$inst getName] [[$inst getMaster] getName] [expr {$x / double($units)}] [expr {$y / double($units)}]"
}
puts $record "fill cells taken out $fill_removed"
puts $record "nets routed again [llength $reroute] (routed before $destroyed)"
foreach line $stitched {
    puts $record "scan chain 11: $line"
}
close $record

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
