# Floorplan, pin and IR-drop targets of the specification that sign-off does not judge
# Runs in openroad, one level a session; scripts/check_targets sets the environment.

set faults 0
proc fault {text} {
    global faults
    if {[incr faults] <= 40} { puts "FAIL $text" }
}
proc um {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }

set level $::env(TARGET_LEVEL)

# IR split: the levels' drops add, and together they must stay within 3%. Sign-off holds each
# level to its own 1.5%, so only the sum is judged here.
if {$level eq "ir"} {
    package require json
    set total 0.0
    foreach name {cae_lane cae_top} path [list $::env(LANE_SIGNOFF_REPORT) $::env(TOP_SIGNOFF_REPORT)] {
        if {![file isfile $path]} {
            fault "$name: sign-off report $path is missing"
            continue
        }
        set handle [open $path]
        set report [json::json2dict [read $handle]]
        close $handle
        if {![dict exists $report figures ir_drop_pct]} {
            fault "$name: $path gives no ir_drop_pct"
            continue
        }
        set drop [dict get $report figures ir_drop_pct]
        if {![string is double -strict $drop]} {
            fault "$name: ir_drop_pct is '$drop'"
            continue
        }
        puts "ir $name: [format %.3f $drop]% static drop"
        set total [expr {$total + $drop}]
    }
    if {$faults == 0} {
        puts "ir both levels: [format %.3f $total]% of the 3% limit"
        if {$total > 3.0} { fault "static drop of both levels [format %.3f $total]%, over 3%" }
    }
    puts [expr {$faults ? "check_targets ir: $faults faults" : "check_targets ir: clean"}]
    exit [expr {$faults ? 1 : 0}]
}

# Layout of the level
set platform $::env(PLATFORM_DIR)
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
if {[info exists ::env(TARGET_SRAMS)]} { set srams $::env(TARGET_SRAMS) }
foreach sram $srams {
    read_lef $sram_lef/$sram.lef
}
if {$level eq "top"} { read_lef $::env(LANE_LEF) }
read_def $::env(TARGET_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

if {$level eq "lane"} {
    # Outline about 3:1, long axis west to east (2.7 to 3.3)
    set aspect [expr {double([$die dx]) / [$die dy]}]
    puts "lane outline: [format %.2f [um [$die dx]]] x [format %.2f [um [$die dy]]] um, [format %.2f $aspect]:1"
    if {$aspect < 2.7 || $aspect > 3.3} { fault "lane outline [format %.2f $aspect]:1, not 3:1 west to east" }

    # Utilization of the core by standard cells and SRAMs, 53% within 3 points; fill and decap
    # are spacers and do not count
    set cells 0.0
    set srams 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set srams [expr {$srams + $area}]
        } elseif {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
            set cells [expr {$cells + $area}]
        }
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * ($cells + $srams) / $core_area}]
    puts "lane utilization: [format %.1f $utilization]% ([format %.0f $cells] um2 cells,\
        [format %.0f $srams] um2 SRAMs, [format %.0f $core_area] um2 core)"
    if {abs($utilization - 53.0) > 3.0} { fault "lane utilization [format %.1f $utilization]%, not 53 +- 3%" }
}

if {$level eq "top"} {
    # Partitions and the plain channels between them, at most 40 um
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend partitions $inst }
    }
    if {[llength $partitions] != 4} { fault "[llength $partitions] partitions, four expected" }
    foreach inst $partitions {
        set box [$inst getBBox]
        set nearest ""
        foreach other $partitions {
            if {$other eq $inst} continue
            set near [$other getBBox]
            set overlap_x [expr {min([$box xMax], [$near xMax]) - max([$box xMin], [$near xMin])}]
            set overlap_y [expr {min([$box yMax], [$near yMax]) - max([$box yMin], [$near yMin])}]
            if {$overlap_x > 0 && [$near yMin] >= [$box yMax]} {
                set gap [um [expr {[$near yMin] - [$box yMax]}]]
            } elseif {$overlap_y > 0 && [$near xMin] >= [$box xMax]} {
                set gap [um [expr {[$near xMin] - [$box xMax]}]]
            } else {
                continue
            }
            if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap [$other getName]] }
        }
        if {$nearest ne ""} {
            lassign $nearest gap other
            puts "channel [$inst getName] to $other: [format %.2f $gap] um"
            if {$gap > 40.0} { fault "channel of [format %.2f $gap] um between [$inst getName] and $other, over 40 um" }
        }
    }

    # Pin sides
    proc side_of {box die} {
        if {[$box xMin] <= [$die xMin]} { return west }
        if {[$box xMax] >= [$die xMax]} { return east }
        if {[$box yMax] >= [$die yMax]} { return north }
        if {[$box yMin] <= [$die yMin]} { return south }
        return inside
    }
    proc tap_of {name} {
        if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} { return "" }
        foreach {pattern width} {*_data 96 *_pixel 96 *_region 64 *_threshold 192} {
            if {[string match $pattern $bus]} { return [expr {$bit / $width}] }
        }
        return $bit
    }
    set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
    set spans {}
    set pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set pin [lindex [$bterm getBPins] 0]
        if {$pin eq ""} {
            fault "pin $name is not placed"
            continue
        }
        set box [$pin getBBox]
        set side [side_of $box $die]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        incr pins
        switch -glob -- $name {
            pix_in_*  { set wanted west }
            pix_out_* { set wanted east }
            fetch_*   { set wanted north }
            clk - rst_n { set wanted west }
            ring_* - scan_* - test_mode { set wanted south }
            default   { set wanted "" }
        }
        if {$wanted eq ""} {
            fault "pin $name has no side in the specification"
        } elseif {$side ne $wanted} {
            fault "pin $name on the $side edge, not $wanted"
        }
        if {$name in {clk rst_n}} {
            puts "pin $name: [format %.2f [um $y]] um, the die's middle is [format %.2f [um $middle]] um"
            if {abs($y - $middle) > 0.02 * [$die dy]} { fault "pin $name at [format %.2f [um $y]] um, not at mid-height" }
        }
        if {[string match pix_* $name]} {
            set key "[lindex [split $name _] 1] [tap_of $name]"
            if {[dict exists $spans $key]} {
                lassign [dict get $spans $key] low high
                dict set spans $key [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
            } else {
                dict set spans $key [list $y $y]
            }
        }
    }

    # Taps in order north to south on both edges: every pin of tap k above every pin of tap k + 1
    foreach direction {in out} {
        for {set tap 0} {$tap < 4} {incr tap} {
            if {![dict exists $spans "$direction $tap"]} {
                fault "no pix_${direction}_ pins of tap $tap"
                continue
            }
            lassign [dict get $spans "$direction $tap"] low high
            puts "tap $tap pix_${direction}_: [format %.2f [um $low]] to [format %.2f [um $high]] um"
            if {$tap > 0 && [dict exists $spans "$direction [expr {$tap - 1}]"]} {
                set above [lindex [dict get $spans "$direction [expr {$tap - 1}]"] 0]
                if {$high >= $above} { fault "pix_${direction}_ tap $tap is not wholly south of tap [expr {$tap - 1}]" }
            }
        }
    }
    puts "top pins: $pins"
}

puts [expr {$faults ? "check_targets $level: $faults faults" : "check_targets $level: clean"}]
exit [expr {$faults ? 1 : 0}]
