# Output registers clocked after the mean
# The registers that drive the pixel outputs sit on leaves of their own after the tree is built.
# Each such leaf buffer becomes the weaker PORT_CLOCK_LEAF_CELL, which clocks them about 0.05 ns
# later at the fast corner, so that their data stays on the pins as long as the outputs' minimum
# budget asks without hold cells. A larger delay moves the hold cells onto the paths into these
# registers instead. Where a leaf also drives other registers, the output registers move to a
# cell of that kind behind it.

set block [ord::get_db_block]
set db [ord::get_db]
set leaf_master [$db findMaster $::env(PORT_CLOCK_LEAF_CELL)]

proc is_buffer {inst} {
    set function [[$inst getMaster] getName]
    regexp {^sg13g2_(buf|dlygate)} $function
}

# Output registers: the flip-flop behind each output port, through buffers only
set registers [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match $::env(PORT_CLOCK_DELAY_PORTS) [$bterm getName]]} continue
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        if {[is_buffer $driver]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        if {[$driver findITerm CLK] ne "NULL"} { dict set registers [$driver getName] 1 }
        break
    }
}

# A register whose output also feeds the lane's own logic keeps its clock. The scan chain's next
# register does not count, since shift mode has the 40 ns period.
proc feeds_only_ports {inst} {
    set pending [list [[$inst findITerm Q] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
            set load [$iterm getInst]
            if {![is_buffer $load]} { return 0 }
            lappend pending [[$load findITerm X] getNet]
        }
    }
    return 1
}
foreach name [dict keys $registers] {
    if {![feeds_only_ports [$block findInst $name]]} { dict unset registers $name }
}

if {[dict size $registers] == 0} {
    utl::error FLW 980 "Port clock delay: no output register found behind $::env(PORT_CLOCK_DELAY_PORTS)."
}

# Leaves that clock them
set leaves [dict create]
foreach name [dict keys $registers] {
    set clock_net [[[$block findInst $name] findITerm CLK] getNet]
    dict lappend leaves [$clock_net getName] $name
}

proc add_cell {name master x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block ${name}_out]
    $output_net setSigType CLOCK
    [$inst findITerm X] connect $output_net
    return $output_net
}

set swapped 0
set split 0
set moved 0
dict for {net_name names} $leaves {
    set net [$block findNet $net_name]
    set leaf ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] }
    }
    if {$leaf eq "" || ![is_buffer $leaf]} {
        utl::warn FLW 981 "Port clock delay: $net_name has no leaf buffer, left as built."
        continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr sinks }
    }
    lassign [$leaf getLocation] x y

    if {$sinks == [llength $names]} {
        $leaf swapMaster $leaf_master
        incr swapped
        continue
    }

    # Mixed leaf: the output registers hang on a cell of that kind behind the leaf, which then
    # drives no more pins than before
    add_cell port_clock_leaf_$split $leaf_master $x $y [[$leaf findITerm X] getNet]
    set output_leaf [$block findNet port_clock_leaf_${split}_out]
    incr split
    foreach name $names {
        [[$block findInst $name] findITerm CLK] connect $output_leaf
        incr moved
    }
}
detailed_placement
utl::info FLW 982 "Port clock delay: [dict size $registers] output registers on [dict size $leaves]\
    leaves, $swapped leaf cells swapped, $split new leaves for $moved registers."
