# Release 1.6 ECO on release 1.5's routed top: the status hold before the ring's status
# synchronizer, with its reset synchronizer, which also takes over the lanes' status registers,
# the sequencer's swath end gated by a running swath, and REV 0x16

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDefUnits]

# Global routes of the start, so that only the nets that the ECO changes are routed again
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
global_route -start_incremental

# Cells and nets of release 1.5
set start_insts [$block getInsts]
set start_names {}
foreach inst $start_insts {
    dict set start_names [$inst getName] 1
}
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}
utl::info FLW 1600 "ECO start: [llength $start_insts] cells."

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

proc load_count {net} {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - ([driver_of $net] ne "" ? 1 : 0)}
}

# Registers by their RTL names (a register is named after its RTL bit, then a $)
proc register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0 && [$inst findITerm SCD] ne "NULL"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 1601 "ECO: [llength $found] registers are named $name, not one."
    }
    return [lindex $found 0]
}

proc register_q {name} {
    [[register $name] findITerm Q] getNet
}

# A net and the copies of it that buffers make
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

# ECO logic, read from its netlist: cells with their pin connections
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
utl::info FLW 1602 "ECO logic: [dict size $logic_cells] cells in $::env(ECO_LOGIC)."

# Register names of the patched top, for the new registers
set reference [open $::env(ECO_REFERENCE)]
set reference_text [read $reference]
close $reference

# Nets of release 1.5 that the ECO logic reads
set inputs {}
for {set bit 0} {$bit < 16} {incr bit} {
    dict set inputs lane_error_port\[$bit\] [register_q lane_error_port\[$bit\]]
}
dict set inputs fetch_error [register_q u_fetch.error]
dict set inputs swath_start [register_q u_west0.out_mark\[2\]]
dict set inputs swath_end [register_q u_west0.out_mark\[3\]]
dict set inputs swath_running [register_q u_sequencer.swath_running]
foreach bit {0 1} {
    dict set inputs frame_byte\[$bit\] [register_q u_ring.frame_byte\[$bit\]]
}
dict set inputs frame_hit [register_q u_ring.frame_hit]
dict set inputs frame_write [register_q u_ring.frame_write]
for {set bit 0} {$bit < 8} {incr bit} {
    dict set inputs reg_address\[$bit\] [register_q u_ring.reg_address\[$bit\]]
}

# Pins that the ECO logic takes over
# The status synchronizer's inputs are bit 2 for the fetch error and 19:4 for the lane levels.
set takeovers {}
dict set takeovers fetch_error_held [list [[register u_ring.u_status_sync.stage1\[2\]] findITerm D]]
for {set bit 0} {$bit < 16} {incr bit} {
    set flop [register u_ring.u_status_sync.stage1\[[expr {$bit + 4}]\]]
    dict set takeovers lane_error_held\[$bit\] [list [$flop findITerm D]]
}

# The lanes' status registers take the status reset in place of the core reset
set reset_pins {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend reset_pins [[register lane_error_port\[$bit\]] findITerm RESET_B]
}
dict set takeovers status_rst_n $reset_pins

# REV's two lowest bits: the response registers take the ECO's next state, which reads the one
# that release 1.5 gives them
foreach bit {0 1} {
    set flop [register u_ring.ring_out_data\[$bit\]]
    dict set inputs ring_out_next\[$bit\] [[$flop findITerm D] getNet]
    dict set takeovers ring_out_next_eco\[$bit\] [list [$flop findITerm D]]
}

# The swath-end marker of tap 0 feeds lane 0 and the sequencer. Every gate that reads it, or a
# buffered copy of it, is the sequencer's and takes the gated end. The lane's pin with its antenna
# diode and the scan path keep the marker.
set sequencer_loads {}
foreach copy [buffered_copies [dict get $inputs swath_end]] {
    foreach iterm [$copy getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
        if {[regexp {^sg13g2_(buf_|antenna)} [[$inst getMaster] getName]]} continue
        if {[[$inst getMaster] getName] eq "cae_lane"} continue
        lappend sequencer_loads $iterm
    }
}
if {[llength $sequencer_loads] == 0} {
    utl::error FLW 1603 "ECO: the swath-end marker feeds no sequencer gate."
}
dict set takeovers swath_ends $sequencer_loads
utl::info FLW 1604 "ECO: [llength $sequencer_loads] sequencer pins read the swath-end marker:\
    [lmap iterm $sequencer_loads {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]."

# Pins tapped later where their buffered copies pass nearest
set tapped_ports {ring_rst_n test_mode ring_in_frame}

# Cells and nets of the ECO logic
# New cells are named eco16_CELL, their nets eco16_net_NET, and the new registers as the patched
# top's synthesis names them.
set new_insts {}
set new_nets {}
set changed_nets {}
set flops {}
set targets {}
set anchored {}

# Each net that the logic reads is tapped by a buffer of the ECO's own beside its driver, so that
# repair may buffer the new wire behind it, while the start net only gains one load.
dict for {name net} $inputs {
    set tap_name [string map {\[ _ \] {} . _} $name]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "eco16_tap_$tap_name"]
    set tap [odb::dbNet_create $block "eco16_net_tap_$tap_name"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $tap
    lappend new_insts $buffer
    lappend new_nets $tap
    lappend changed_nets $net
    dict set targets [$buffer getName] [center [[driver_of $net] getInst]]
    dict set anchored [$buffer getName] 1
    dict set inputs $name $tap
}
dict for {name cell} $logic_cells {
    lassign $cell master connections
    if {[regexp {^(u_status_\w+\.\w+(?:\[\d+\])?)\$} $name -> register_name]} {
        set pattern "([string map {. \\. [ \\[ ] \\]} $register_name]\\\$\\S+)"
        if {![regexp $pattern $reference_text -> instance_name]} {
            utl::error FLW 1605 "ECO: $register_name is not in the patched top's netlist."
        }
        # Scan twin of the plain register
        set master [string map {sg13g2_dfrbpq sg13g2_sdfrbpq} $master]
        set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $instance_name]]
        dict set flops $name $inst
    } else {
        set inst [odb::dbInst_create $block [$db findMaster $master] "eco16_[string trim $name _]"]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 1606 "ECO: cell $name ($master) could not be created."
    }
    lappend new_insts $inst
    dict set logic_cells $name [list $master $connections $inst]
}
if {[dict size $flops] == 0} {
    utl::error FLW 1607 "ECO: the logic holds no register."
}

proc logic_net {name} {
    global block new_nets inputs
    if {[dict exists $inputs $name]} {
        return [dict get $inputs $name]
    }
    set net_name "eco16_net_[string map {\[ _ \] {} . _} [string trim $name _]]"
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        lappend new_nets $net
    }
    return $net
}

# Connect every pin but the clock pins, which come below
set port_taps {}
dict for {name cell} $logic_cells {
    lassign $cell master connections inst
    dict for {pin net_name} $connections {
        if {$net_name eq "clk"} continue
        if {$net_name in $tapped_ports} {
            dict lappend port_taps $net_name [$inst findITerm $pin]
            continue
        }
        set net [logic_net $net_name]
        [$inst findITerm $pin] connect $net
        lappend changed_nets $net
    }
}

# Hand the taken-over pins to the ECO's outputs
# The core reset tree's leaves are held under dont_touch, which is lifted for the disconnect.
set released {}
dict for {output loads} $takeovers {
    set net [logic_net $output]
    foreach iterm $loads {
        set old [$iterm getNet]
        lappend released $old
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
        $iterm connect $net
    }
}

# Buffers whose every load was taken over go, with their nets, back to the first net that still
# has a load. That takes the core reset tree's leaf buffers that fed the lanes' status registers
# alone.
set removed_cells {}
set pending [lsort -unique $released]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[catch {$net getName}]} continue
    if {[load_count $net] > 0} {
        lappend changed_nets $net
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 1608 "ECO: [$net getName] has no load left and no buffer to take out."
    }
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    lappend removed_cells "[$buffer getName] [[$buffer getMaster] getName]"
    $buffer setDoNotTouch 0
    $net setDoNotTouch 0
    set kept [$upstream isDoNotTouch]
    $upstream setDoNotTouch 0
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $upstream setDoNotTouch $kept
    if {$upstream ni $pending} { lappend pending $upstream }
}
utl::info FLW 1609 "ECO: [llength $removed_cells] buffers left without a load taken out."

# Placement
# A cell that drives one taken-over pin sits at that pin's cell, so that the path into the
# synchronizer or the response register gains no wire. Every other new cell starts at the middle of the
# placed cells that it connects to, taken three times so that cells behind other new cells follow
# them.
dict for {output loads} $takeovers {
    if {[llength $loads] > 1} continue
    set net [logic_net $output]
    set driver [[driver_of $net] getInst]
    dict set targets [$driver getName] [center [[lindex $loads 0] getInst]]
    dict set anchored [$driver getName] 1
}
proc spread_targets {skipped} {
    global new_insts anchored targets start_names
    foreach pass {1 2 3} {
        foreach inst $new_insts {
            if {[dict exists $anchored [$inst getName]] || [dict exists $skipped [$inst getName]]} continue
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
}
spread_targets {}

# Core clock leaves of plain registers, with room under the fanout limit of 8, whose path from the
# clock pin passes buffers and inverters alone
proc ungated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { return 0 }
        set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
    return 0
}

# A leaf that a new register can join has a live register whose scan output feeds one scan input,
# for the register to follow in the chain (see the stitch below).
proc chain_member {iterm} {
    set peer [$iterm getInst]
    if {[$iterm isOutputSignal] || [$peer findITerm SCD] eq "NULL" || [string match spare_* [$peer getName]]} { return 0 }
    if {[string match $::env(SCAN_SYNC_FIRST_STAGES) [$peer getName]]} { return 0 }
    set next_scan [lmap load [[[$peer findITerm Q] getNet] getITerms] {
        expr {[[$load getMTerm] getName] eq "SCD" ? $load : [continue]}}]
    expr {[llength $next_scan] == 1}
}

set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_clk* [$net getName]]} continue
    set sinks [expr {[llength [$net getITerms]] - 1}]
    set registers [llength [lmap iterm [$net getITerms] {expr {[[$iterm getInst] findITerm SCD] ne "NULL" ? 1 : [continue]}}]]
    set members [llength [lmap iterm [$net getITerms] {expr {[chain_member $iterm] ? 1 : [continue]}}]]
    if {$sinks < 8 && $registers == $sinks && $members > 0 && [ungated $net]} {
        dict set leaves [$net getName] [list $net [expr {8 - $sinks}]]
    }
}
utl::info FLW 1610 "ECO: [dict size $leaves] core clock leaves with room."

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

# Scan enable nets of the core registers, with room; the spares' enables are tied
set enable_nets {}
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]] || [string match spare_* [$inst getName]]} continue
    if {[$inst findITerm SCD] eq "NULL"} continue
    set enable [[$inst findITerm SCE] getNet]
    if {$enable ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL" && [string match clknet_leaf_*_clk* [[[$inst findITerm CLK] getNet] getName]]} {
        dict set enable_nets [$enable getName] $enable
    }
}

proc take_leaf {location size} {
    global leaves
    set room [lmap entry [dict values $leaves] {expr {[lindex $entry 1] >= $size ? [lindex $entry 0] : [continue]}}]
    set leaf [nearest_net $room $location]
    if {$leaf eq ""} {
        utl::error FLW 1611 "ECO: no core clock leaf has room for $size registers."
    }
    dict set leaves [$leaf getName] [list $leaf [expr {[lindex [dict get $leaves [$leaf getName]] 1] - $size}]]
    return $leaf
}

# The new registers' scan enables hang on a tap of their own on the nearest scan enable net with
# room, so that the start net gains one buffer's pin, whatever wire its new registers need, and
# the repair can buffer that wire.
set enable_taps {}
proc take_enable {location} {
    global enable_nets enable_taps block db new_insts new_nets changed_nets targets
    set net [nearest_net [lmap net [dict values $enable_nets] {expr {[load_count $net] < 8 ? $net : [continue]}}] $location]
    if {$net eq ""} {
        utl::error FLW 1623 "ECO: no scan enable net has room."
    }
    if {![dict exists $enable_taps [$net getName]]} {
        set index [dict size $enable_taps]
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "eco16_tap_scan_en_$index"]
        set tap [odb::dbNet_create $block "eco16_net_tap_scan_en_$index"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $tap
        lappend new_insts $buffer
        lappend new_nets $tap
        lappend changed_nets $net
        dict set targets [$buffer getName] [center [[driver_of $net] getInst]]
        dict set enable_taps [$net getName] $tap
    }
    return [dict get $enable_taps [$net getName]]
}

# Scan: a register goes into its leaf's chain right after a register of that leaf that is no
# synchronizer's first stage, so that every first stage keeps its own second stage behind it, and
# no spare register, since those stay off every chain.
# The reset synchronizer's two stages go in together, the first ahead of the second.
set stitched {}
proc stitch {insts leaf} {
    global start_names stitched changed_nets
    set before ""
    foreach iterm [$leaf getITerms] {
        set peer [$iterm getInst]
        if {[$iterm isOutputSignal] || [$peer findITerm SCD] eq "NULL"} continue
        if {![dict exists $start_names [$peer getName]] || [string match spare_* [$peer getName]]} continue
        if {[string match $::env(SCAN_SYNC_FIRST_STAGES) [$peer getName]]} continue
        set next_scan [lmap load [[[$peer findITerm Q] getNet] getITerms] {
            expr {[[$load getMTerm] getName] eq "SCD" ? $load : [continue]}}]
        if {[llength $next_scan] == 1} {
            set before $peer
            break
        }
    }
    if {$before eq ""} {
        utl::error FLW 1612 "ECO: no register on [$leaf getName] to stitch [[lindex $insts 0] getName] behind."
    }
    set previous [[$before findITerm Q] getNet]
    set next_scan [lindex $next_scan 0]
    $next_scan disconnect
    $next_scan connect [[[lindex $insts end] findITerm Q] getNet]
    foreach inst $insts {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    lappend changed_nets [[$before findITerm Q] getNet]
    lappend stitched "[join [lmap inst $insts {$inst getName}] {, }] after [$before getName], before [[$next_scan getInst] getName]"
}

# The registers of one level (held, ticked, served), the count's and the reset synchronizer's
# go together on the leaf with room for them whose buffer is nearest to their targets' middle,
# among that leaf's registers, so that the paths inside the hold stay short. Each takes its scan
# enable from the net with room whose driver is nearest.
set groups {}
dict for {name inst} $flops {
    if {[regexp {^u_status_hold\.(held|ticked|served)\[(\d+)\]} $name -> kind bit]} {
        set key "level $bit"
        set order [lsearch {held ticked served} $kind]
    } elseif {[regexp {^u_status_hold\.tick_count\[(\d+)\]} $name -> bit]} {
        set key count
        set order $bit
    } elseif {[regexp {^u_status_reset\.stage(\d)} $name -> stage]} {
        set key synchronizer
        set order $stage
    } else {
        utl::error FLW 1624 "ECO: register $name belongs to no group."
    }
    dict lappend groups $key [list $order $inst]
}

# The reset synchronizer and its test-mode mux go beside the ring reset pin's buffer instead: in
# shift mode the pin reaches every register of the status reset through the mux within a core
# period, and a mux in the middle of its loads made that path run up the block and back.
set reset_pin_buffer [[lindex [lmap iterm [[[$block findBTerm ring_rst_n] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
set status_mux [[driver_of [logic_net status_rst_n]] getInst]
dict set targets [$status_mux getName] [center $reset_pin_buffer]
dict set anchored [$status_mux getName] 1

dict for {key members} $groups {
    set group [lmap member [lsort -integer -index 0 $members] {lindex $member 1}]
    set points [lmap inst $group {dict get $targets [$inst getName]}]
    set middle [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                     [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    if {$key eq "synchronizer"} {
        set middle [center $reset_pin_buffer]
    }
    set leaf [take_leaf $middle [llength $group]]
    set place [sink_center $leaf]
    foreach inst $group {
        dict set targets [$inst getName] $place
        [$inst findITerm CLK] connect $leaf
        set enable [take_enable $place]
        [$inst findITerm SCE] connect $enable
        utl::info FLW 1614 "ECO: [$inst getName] on [$leaf getName], scan enable [$enable getName]."
    }
    lappend changed_nets $leaf
    stitch $group $leaf
}

# The gates follow the registers to their leaves
set flop_names {}
dict for {name inst} $flops {
    dict set flop_names [$inst getName] 1
}
spread_targets $flop_names

# Port taps: the buffered copy of each pin whose driver lies nearest to the tapping cells
# Each tap is a buffer of the ECO's own, so that repair may buffer the new wire behind it, while
# the tapped copy only gains one load next to its driver.
dict for {port pins} $port_taps {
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
        utl::error FLW 1615 "ECO: no buffered copy of $port has room for a load."
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "eco16_tap_$port"]
    set tap [odb::dbNet_create $block "eco16_net_tap_$port"]
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $tap
    foreach iterm $pins {
        $iterm connect $tap
    }
    lappend new_insts $buffer
    lappend new_nets $tap
    lappend changed_nets $best
    dict set targets [$buffer getName] [center [[driver_of $best] getInst]]
    utl::info FLW 1616 "ECO: $port tapped on [$best getName] for [llength $pins] pins."
}

# Every pin of the new cells is connected
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            utl::error FLW 1617 "ECO: [$inst getName]/[[$iterm getMTerm] getName] is not connected."
        }
    }
}
global_connect

# Free sites
# The fill comes out and every start cell is held where it stands, so that the legalizer moves
# the new cells alone, from their targets to the nearest free sites. The gaps are filled again
# after routing, and the start cells get their own placement status back.
remove_fillers
set statuses {}
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]]} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus FIRM
    }
}
set core [$block getCoreArea]
proc place_at_target {inst target} {
    global core
    set master [$inst getMaster]
    lassign $target x y
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
    place_at_target $inst [dict get $targets [$inst getName]]
}
detailed_placement
check_placement -verbose

proc displacement {targets} {
    set worst 0
    set worst_name ""
    foreach inst [lmap name [dict keys $targets] {[ord::get_db_block] findInst $name}] {
        if {$inst eq "NULL"} continue
        set gap [distance [center $inst] [dict get $targets [$inst getName]]]
        if {$gap > $worst} {
            set worst $gap
            set worst_name [$inst getName]
        }
    }
    list $worst $worst_name
}

set new_names {}
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}

# Repair of what the ECO touched
# Every start cell is held, and every start net but those whose pins the ECO changed (the clock
# and reset trees' leaves aside), so that sizing and buffering act on the ECO's own nets and on
# the start nets that lost or gained wire.
# A status register's output lost its long wire to the synchronizer, for one, which took hold
# slack from its scan path.
# The lanes' status registers and the sequencer's cells lie up to 2.4 mm from the synchronizer's
# registers, and the hold's count reaches all of them, so the new wires are buffered every 800 um.
estimate_parasitics -placement
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set touched_names {}
foreach net $changed_nets {
    if {![catch {$net getName} name] && ![string match clknet_* $name]} { dict set touched_names $name 1 }
}
foreach net [$block getNets] {
    if {$net ni $new_nets && ![dict exists $touched_names [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}


repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 800
repair_timing -setup -setup_margin 1.5 -skip_cell_moves -skip_placing_again -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves -skip_placing_again

# The repair may also take out buffers of the ECO's logic, so the new cells and nets are read again
set logic_count [llength $new_insts]
set new_insts {}
set repair_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_names $name]} continue
    lappend new_insts $inst
    if {![dict exists $new_names $name]} {
        lappend repair_insts $inst
    }
}
set new_nets [lmap net [$block getNets] {expr {[dict exists $start_nets [$net getName]] ? [continue] : $net}}]
set repair_removed [expr {$logic_count + [llength $repair_insts] - [llength $new_insts]}]
utl::info FLW 1619 "ECO repair: [llength $repair_insts] cells added, $repair_removed of the logic's taken out."
foreach object $held {
    $object setDoNotTouch 0
}

# The repair's buffers and resized cells are legalized among the held start cells
detailed_placement
check_placement -verbose
lassign [displacement $targets] worst worst_name
utl::info FLW 1620 "ECO: new cells placed up to [format %.1f [expr {$worst / double($units)}]] um from\
    their targets ($worst_name)."

# Timing of the ECO's registers and of the pins that it feeds, on global routes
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
# A net that the repair took out with its buffer is gone from the list.
set reroute {}
foreach net [lsort -unique [concat $changed_nets $new_nets]] {
    if {![catch {$net getName}]} { lappend reroute $net }
}
set destroyed 0
foreach net $reroute {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
utl::info FLW 1621 "ECO: [llength $reroute] nets to route, $destroyed of them routed before."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
write_guides $::env(RESULTS_DIR)/route.guide

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

# Antennas on the rerouted nets
for {set round 1} {$round <= 3 && [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log] > 0} {incr round} {
    repair_antennas -ratio_margin 30
    detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
set violations [drt::detailed_route_num_drvs]

# Fill around the new cells, and the start cells' own status
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Record of the change
set record [open $::env(REPORTS_DIR)/eco.txt w]
puts $record "cells added [llength $new_insts] (logic [dict size $logic_cells], net taps [dict size $inputs], port taps [dict size $port_taps] and scan enable taps [dict size $enable_taps], of which the repair took out $repair_removed, and repair [llength $repair_insts])"
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts $record "  [$inst getName] [[$inst getMaster] getName] [expr {$x / double($units)}] [expr {$y / double($units)}]"
}
puts $record "cells taken out [llength $removed_cells] (buffers left without a load)"
foreach line $removed_cells {
    puts $record "  $line"
}
puts $record "nets routed again [llength $reroute] (routed before $destroyed)"
foreach line $stitched {
    puts $record "scan: $line"
}
puts $record "antenna violations $antennas, router violations $violations"
close $record

if {$violations > 0 || $antennas > 0} {
    utl::error FLW 1622 "ECO: $violations router and $antennas antenna violations are left."
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
