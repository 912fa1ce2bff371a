# Pin assignment of a level, and at the top the pin order that each neighbour must follow
# Runs in openroad; scripts/pin_order sets PIN_LEVEL, PIN_DEF, PIN_DIR and, for the top, LANE_LEF.

set platform $::env(PLATFORM_DIR)
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
if {[info exists ::env(TARGET_SRAMS)]} { set srams $::env(TARGET_SRAMS) }
foreach sram $srams {
    read_lef $sram_lef/$sram.lef
}
set level $::env(PIN_LEVEL)
if {$level eq "cae_top"} { read_lef $::env(LANE_LEF) }
read_def $::env(PIN_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
proc um {value} { format %.3f [expr {double($value) / [[ord::get_db_block] getDefUnits]}] }

# Every signal pin with its edge, layer and centre
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq "" || [$pin getPlacementStatus] in {NONE UNPLACED}} {
        utl::error FLW 950 "Pin order: $name is not placed."
    }
    set box [lindex [$pin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } else {
        utl::error FLW 951 "Pin order: $name is not on an edge of the die."
    }
    lappend pins [list $name $edge [[$box getTechLayer] getName] $x $y [$bterm getIoType]]
}
set pins [lsort -index 0 -dictionary $pins]

set source "# Written by scripts/pin_order from [file tail $::env(PIN_DEF)] of $level"
set out [open $::env(PIN_DIR)/${level}_pins.csv w]
puts $out $source
puts $out "pin,direction,edge,layer,x_um,y_um"
foreach pin $pins {
    lassign $pin name edge layer x y direction
    puts $out "$name,[string tolower $direction],$edge,$layer,[um $x],[um $y]"
}
close $out
puts "pin_order: [llength $pins] pins of $level"

# Neighbours of the top, each edge in the order met walking it: west and east from north to
# south, north and south from west to east
if {$level eq "cae_top"} {
    foreach {edge neighbour key order} {
        west  sensor_front_end         4 -decreasing
        east  detector                 4 -decreasing
        north frame_memory_controller  3 -increasing
        south ring_and_test            3 -increasing
    } {
        set edge_pins [lsort -integer $order -index $key [lsearch -all -inline -index 1 $pins $edge]]
        set out [open $::env(PIN_DIR)/${level}_${edge}_${neighbour}.order w]
        puts $out $source
        puts $out "# $edge edge, for the $neighbour, [expr {$key == 4 ? "north to south" : "west to east"}]"
        puts $out "order,pin,direction,layer,x_um,y_um"
        set index 0
        foreach pin $edge_pins {
            lassign $pin name edge layer x y direction
            puts $out "[incr index],$name,[string tolower $direction],$layer,[um $x],[um $y]"
        }
        close $out
        puts "pin_order: [llength $edge_pins] pins on the $edge edge, for the $neighbour"
    }
}
puts "pin_order: $level written"
