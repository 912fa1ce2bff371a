# Scan chains stitched by location
# Runs after a first global placement. Each chain i runs from scan_in[i] to scan_out[i] and holds
# flops of one clock alone. The flops of a clock are cut into bands of equal count from north to
# south, one band a chain, and each band is walked in strips, east along one and west along the
# next, so that a chain starts and ends at the west edge where its ports are.

set block [ord::get_db_block]

# Placement first, since the flow skips its own when the pins are constrained
set placed 1
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        set placed 0
        break
    }
}
if {!$placed} {
    global_placement -skip_io -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Clock port behind a pin, through clock gates and buffers
proc scan_clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set clock [scan_clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
        utl::error FLW 910 "Scan stitch: no clock port found behind [$inst getName]."
    }
    dict lappend flops $clock $inst
}

# A synchronizer's first stage is followed in its chain by its own second stage, which its Q
# already drives, so that the stage feeds nothing else.
set followers {}
set sync_pattern [expr {[info exists ::env(SCAN_SYNC_FIRST_STAGES)] ? $::env(SCAN_SYNC_FIRST_STAGES) : ""}]
if {$sync_pattern ne ""} {
    dict for {clock insts} $flops {
        foreach inst $insts {
            if {![string match $sync_pattern [$inst getName]]} continue
            set second ""
            foreach sink [[[$inst findITerm Q] getNet] getITerms] {
                if {[[$sink getMTerm] getName] eq "D" && [[$sink getInst] findITerm SCD] ne "NULL"} {
                    set second [$sink getInst]
                }
            }
            if {$second eq ""} {
                utl::error FLW 911 "Scan stitch: synchronizer stage [$inst getName] drives no flop."
            }
            dict set followers [$inst getName] $second
        }
    }
}
set following [lmap inst [dict values $followers] {$inst getName}]

# Chains and their order
set strip_height [expr {20 * [$block getDefUnits]}]
set chains {}
foreach chain $::env(SCAN_CHAINS) {
    lassign [split $chain :] index clock
    dict lappend chains $clock $index
}

set stitched 0
dict for {clock indexes} $chains {
    if {![dict exists $flops $clock]} {
        utl::error FLW 912 "Scan stitch: no scan flop on clock $clock."
    }
    set members {}
    foreach inst [dict get $flops $clock] {
        if {[$inst getName] in $following} continue
        lassign [scan_center $inst] x y
        lappend members [list $inst $x $y]
    }
    set members [lsort -integer -decreasing -index 2 $members]
    set count [llength $indexes]
    set size [expr {([llength $members] + $count - 1) / $count}]

    for {set chain 0} {$chain < $count} {incr chain} {
        set band [lrange $members [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        set top [lindex $band 0 2]
        set bottom [lindex $band end 2]
        set strips [expr {max(2, 2 * round(($top - $bottom) / (2.0 * $strip_height)))}]
        set height [expr {max(1.0, ($top - $bottom + 1.0) / $strips)}]

        set walk {}
        foreach member $band {
            lassign $member inst x y
            set strip [expr {min($strips - 1, int(($top - $y) / $height))}]
            set key [expr {$strip % 2 ? -$x : $x}]
            lappend walk [list $inst $strip $key]
        }
        set walk [lsort -integer -index 1 [lsort -integer -index 2 $walk]]

        set index [lindex $indexes $chain]
        set in_port [$block findBTerm "scan_in\[$index\]"]
        set out_port [$block findBTerm "scan_out\[$index\]"]
        if {$in_port eq "NULL" || $out_port eq "NULL"} {
            utl::error FLW 913 "Scan stitch: ports of chain $index not found."
        }
        set previous [$in_port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$index\]"]
            $in_port connect $previous
        }

        set order {}
        foreach step $walk {
            set inst [lindex $step 0]
            lappend order $inst
            if {[dict exists $followers [$inst getName]]} {
                lappend order [dict get $followers [$inst getName]]
            }
        }
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set q [$inst findITerm Q]
            set previous [$q getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_q_[incr stitched]"]
                $q connect $previous
            }
        }

        # The RTL ties each scan output low; the tie goes and the last flop drives the port.
        set tied [$out_port getNet]
        $out_port disconnect
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
            foreach iterm [$tied getITerms] {
                set tie [$iterm getInst]
                if {[string match *tielo* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                }
            }
            if {[llength [$tied getITerms]] == 0} {
                odb::dbNet_destroy $tied
            }
        }
        $out_port connect $previous
        utl::info FLW 914 "Scan chain $index on $clock: [llength $order] flops in $strips strips."
    }
}
