# Hold-repair cells of the top by endpoint group
# Reads a saved stage (HOLD_DB, in the layout program) or a DEF (TOP_DEF with LANE_LEF). Each cell
# is put in the group of the first port or pin beyond the buffers and delay cells that it drives,
# or of the port or register that drives it.
if {[info exists ::env(HOLD_DB)]} {
    read_db $::env(HOLD_DB)
} else {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $::env(LANE_LEF)
    read_def $::env(TOP_DEF)
}
set block [ord::get_db_block]

proc is_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
    return NULL
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return [$iterm getNet] } }
    return NULL
}
# Sinks beyond buffers: port names or INST/PIN
proc sinks {net} {
    set found {}
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { lappend found port:[$bterm getName] } }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} { lappend found {*}[sinks [output_net $inst]] ; continue }
        lappend found [$inst getName]/[[$iterm getMTerm] getName]
    }
    return $found
}
proc source {net} {
    if {$net eq "NULL"} { return none }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return port:[$bterm getName] } }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} { return [source [input_net $inst]] }
        return [$inst getName]/[[$iterm getMTerm] getName]
    }
    return none
}
proc group_of {src sink} {
    if {[string match port:pix_in* $src]} { return "west pixel inputs (pins to west stations)" }
    if {[string match port:pix_out* $sink]} { return "east pixel outputs (east stations to pins)" }
    if {[string match port:fetch* $src] || [string match port:fetch* $sink]} { return "fetch port" }
    if {[string match port:ring* $src] || [string match port:ring* $sink]} { return "ring pins" }
    if {[string match port:scan* $src] || [string match port:scan* $sink] || [string match */SCE $sink] || [string match */SCD $sink]} { return "scan" }
    if {[string match port:*rst* $src] || [string match */RESET_B $sink]} { return "resets" }
    if {[string match u_lane*/* $sink]} {
        set pin [lindex [split $sink /] 1]
        if {[string match pix_in* $pin]} { return "into lanes: pixels (west stations to lanes)" }
        if {[string match wr_* $pin]} { return "into lanes: write spine (hops to lanes)" }
        return "into lanes: other ($pin)"
    }
    if {[string match u_lane*/* $src]} {
        set pin [lindex [split $src /] 1]
        if {[string match pix_out* $pin]} { return "out of lanes: pixels (lanes to east stations)" }
        return "out of lanes: status"
    }
    if {[string match *ring* $src] || [string match *ring* $sink]} { return "ring node logic" }
    return "other top logic"
}
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr total
    set src [source [input_net $inst]]
    set all [sinks [output_net $inst]]
    set sink [lindex $all 0]
    set group [group_of $src $sink]
    dict incr counts $group
    if {[info exists ::env(VERBOSE)]} { puts "HOLDCELL [$inst getName] [[$inst getMaster] getName] $src -> $sink" }
}
foreach group [lsort [dict keys $counts]] { puts [format "HOLD %5d  %s" [dict get $counts $group] $group] }
puts "HOLD $total total"
