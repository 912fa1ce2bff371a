# Input registers clocked ahead of the mean
# The registers behind the pixel inputs sit on a clock gate of their own. Once the tree is built,
# that gate's clock pin moves INPUT_CLOCK_LEVELS tree levels up, so that the registers capture
# earlier than the lane's mean and the short paths from the pins meet the inputs' minimum budget
# without hold cells. A gate that also clocks other registers keeps its place.

set block [ord::get_db_block]
set levels $::env(INPUT_CLOCK_LEVELS)

proc is_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Registers behind the input ports, through buffers only
set inputs [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![string match $::env(INPUT_CLOCK_PORTS) [$bterm getName]]} continue
    set pending [list [[$bterm getNet] getName]]
    while {[llength $pending]} {
        set net [$block findNet [lindex $pending 0]]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_buffer $load]} {
                lappend pending [[[$load findITerm X] getNet] getName]
            } elseif {[$load findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
                dict set inputs [$load getName] 1
            }
        }
    }
}

# Their clock gates, found up the tree through buffers
set gates [dict create]
foreach name [dict keys $inputs] {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer $driver]} break
        set net [[$driver findITerm A] getNet]
    }
    if {$driver ne "" && [string match sg13g2_*lgcp* [[$driver getMaster] getName]]} {
        dict set gates [$driver getName] 1
    }
}

# A gate moves only if every register below it is an input register
proc registers_below {block inst} {
    set found {}
    set pending [list [[[$inst findITerm GCLK] getNet] getName]]
    while {[llength $pending]} {
        set net [$block findNet [lindex $pending 0]]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_buffer $load]} {
                lappend pending [[[$load findITerm X] getNet] getName]
            } else {
                lappend found [$load getName]
            }
        }
    }
    return $found
}

set moved 0
foreach name [dict keys $gates] {
    set gate [$block findInst $name]
    set below [registers_below $block $gate]
    set others 0
    foreach register $below {
        if {![dict exists $inputs $register]} { incr others }
    }
    if {$others} {
        utl::warn FLW 985 "Input clock ahead: $name also clocks $others other registers, left as built."
        continue
    }
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    for {set level 0} {$level < $levels} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer $driver]} break
        set net [[$driver findITerm A] getNet]
    }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr sinks }
    }
    if {$sinks >= 8} {
        utl::error FLW 986 "Input clock ahead: [$net getName] already drives $sinks pins, no room for $name."
    }
    $clock_pin disconnect
    $clock_pin connect $net
    incr moved
    utl::info FLW 987 "Input clock ahead: $name ([llength $below] registers) moved $level levels up to [$net getName]."
}
if {$moved == 0} {
    utl::error FLW 988 "Input clock ahead: no gate moved behind $::env(INPUT_CLOCK_PORTS)."
}

