# Holds a placed lane and its flow settings to the floorplan and scan targets
# Runs in openroad; FLOORPLAN_DEF and FLOW_CONFIG come from scripts/check_floorplan.

set faults 0
proc fault {text} {
    global faults
    if {[incr faults] <= 40} { puts "FAIL $text" }
}
proc um {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }

# Flow settings, those of an included configuration first
set project [file dirname [file dirname [file normalize [info script]]]]
proc read_settings {path} {
    global settings project
    set config [open $path]
    foreach line [split [read $config] \n] {
        if {[regexp {^include\s+(\S+)\s*$} $line -> included]} {
            read_settings [string map [list {$(PROJECT_DIR)} $project] $included]
        } elseif {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $config
}
set settings {}
read_settings $::env(FLOW_CONFIG)
foreach {name wanted} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
    if {![dict exists $settings $name] || [dict get $settings $name] ne $wanted} {
        fault "setting $name is not $wanted"
    }
}
foreach layer [dict get $settings IO_PLACER_H] {
    if {$layer ni {Metal3 Metal5}} { fault "pins may go on $layer" }
}

# Layout
set platform $::env(PLATFORM_DIR)
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $sram_lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline about 3:1, utilization at most 53% with room left for the tree and repair
set aspect [expr {double([$die dx]) / [$die dy]}]
if {$aspect < 2.5 || $aspect > 3.6} { fault "outline [format %.2f $aspect]:1, not about 3:1" }
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE BLOCK}} {
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
if {$utilization < 0.45 || $utilization > 0.53} {
    fault "utilization [format %.1f [expr {100 * $utilization}]]%, outside 45 to 53%"
}

# SRAM row: order, orientation, south edge, gaps
set row {}
foreach bank {run_bank0 run_bank1 threshold_bank0 threshold_bank1} {
    set found [lsearch -all -inline -glob [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}}] "*u_${bank}\[./\]*"]
    if {[llength $found] != 1} {
        fault "SRAM $bank: [llength $found] macros"
        continue
    }
    lappend row [$block findInst [lindex $found 0]]
}
set band_bottom [um [$core yMin]]
set previous ""
foreach inst $row {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "MX"} { fault "[$inst getName] is [$inst getOrient], pins not facing north" }
    if {[$box yMin] != [$core yMin]} { fault "[$inst getName] is not flush with the core's south edge" }
    set band_bottom [expr {max($band_bottom, [um [$box yMax]])}]
    if {$previous ne ""} {
        set left [$previous getBBox]
        set gap [um [expr {[$box xMin] - [$left xMax]}]]
        if {abs($gap - 20.0) > 0.5} { fault "gap of [format %.2f $gap] um west of [$inst getName]" }
        set covered 0
        foreach blockage [$block getBlockages] {
            set keep [$blockage getBBox]
            if {[$keep xMin] <= [$left xMax] && [$keep xMax] >= [$box xMin] && [$keep yMin] <= [$core yMin]} {
                set covered 1
            }
        }
        if {!$covered} { fault "no keep-out in the gap west of [$inst getName]" }
        foreach cell [$block getInsts] {
            if {[[$cell getMaster] getType] ne "CORE"} continue
            set spot [$cell getBBox]
            if {[$spot xMax] > [$left xMax] && [$spot xMin] < [$box xMin] &&
                [$spot yMin] < min([$left yMax], [$box yMax])} {
                fault "[$cell getName] sits in the gap west of [$inst getName]"
            }
        }
    }
    set previous $inst
}

# Pins: west and east only, within the logic band, on Metal3 or Metal5, clk at mid-band. Pixel out
# and the configuration's LANE_EAST_PINS go east.
set east_patterns {pix_out_*}
if {[dict exists $settings LANE_EAST_PINS]} { set east_patterns [dict get $settings LANE_EAST_PINS] }
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } else {
        set side "north or south"
    }
    set wanted west
    foreach pattern $east_patterns {
        if {[string match $pattern $name]} { set wanted east }
    }
    if {$side ne $wanted} { fault "pin $name on the $side edge, not $wanted" }
    if {$layer ni {Metal3 Metal5}} { fault "pin $name on $layer" }
    if {$y < $band_bottom || $y > [um [$core yMax]]} { fault "pin $name at y $y, outside the logic band" }
    if {$name eq "clk" && abs($y - ($band_bottom + [um [$core yMax]]) / 2) > 15.0} {
        fault "clk at y $y, not at the middle of the logic band"
    }
}

# Scan chains: each from scan_in[i] to scan_out[i] through SCD pins, buffers passed
proc scan_next {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found $inst
            } elseif {$pin eq "A" && [regexp {_(buf|dlygate|inv)_} [[$inst getMaster] getName]]} {
                set out [[lindex [lmap pin {X Y} {$inst findITerm $pin}] [expr {[regexp _inv_ [[$inst getMaster] getName]] ? 1 : 0}]] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            }
        }
    }
    return $found
}
proc reaches_port {net port} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} { return 1 }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "A" && [regexp {_(buf|inv)_} [[$inst getMaster] getName]]} {
                set out [[lindex [lmap pin {X Y} {$inst findITerm $pin}] [expr {[regexp _inv_ [[$inst getMaster] getName]] ? 1 : 0}]] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            }
        }
    }
    return 0
}
set in_chain {}
foreach chain [dict get $settings SCAN_CHAINS] {
    set index [lindex [split $chain :] 0]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    while 1 {
        set next [scan_next $net]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} { fault "chain $index branches after $length flops"; break }
        set flop [lindex $next 0]
        if {[dict exists $in_chain [$flop getName]]} { fault "chain $index loops at [$flop getName]"; break }
        dict set in_chain [$flop getName] $index
        incr length
        set net [[$flop findITerm Q] getNet]
    }
    if {$length == 0} { fault "chain $index is empty" }
    if {![reaches_port $net "scan_out\[$index\]"]} { fault "chain $index does not end on scan_out\[$index\]" }
    puts "chain $index: $length flops"
}
set flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    incr flops
    if {![dict exists $in_chain [$inst getName]]} { fault "scan flop [$inst getName] is in no chain" }
}
foreach inst [$block getInsts] {
    if {[regexp {_df} [[$inst getMaster] getName]]} { fault "[$inst getName] is no scan flop" }
}

# Scan enable: every SCE pin reaches the scan_en port through buffers and pairs of inverters
proc enable_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 24} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [expr {$inverted % 2 ? "" : [[lindex [$net getBTerms] 0] getName]}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {_(buf|inv)_} [[$driver getMaster] getName]]} { return "" }
        if {[regexp {_inv_} [[$driver getMaster] getName]]} { incr inverted }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
    if {[$enable getNet] eq "NULL" || [enable_source [$enable getNet]] ne [dict get $settings SCAN_ENABLE_PORT]} {
        fault "SCE of [$inst getName] does not come from [dict get $settings SCAN_ENABLE_PORT]"
    }
}

puts "outline [format %.2f $aspect]:1, utilization [format %.1f [expr {100 * $utilization}]]%,\
    [llength $row] SRAMs, $flops scan flops"
if {$faults} {
    puts "check_floorplan: $faults faults (the first 40 are listed)"
    exit 1
}
puts "check_floorplan: clean"
