# SRAM clock branch
# The memories are clocked ahead of the registers on purpose. A run bank's read takes 6.4 ns of
# the 7.14 ns period at the slow corner, so its data registers need the memory's clock well
# before their own, while its address paths have a nanosecond to give. A buffer at the lane's
# clock pin starts two chains of its own, one to a buffer between the run banks' clock pins and
# one to a buffer between the threshold banks' pins, with a repeater every 400 um at most.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
# Hook scripts run inside a proc, so the settings that the procs below share are global
set ::sram_repeater_distance 400.0
set ::sram_halo 3.78
set ::sram_clock_cell sg13g2_buf_16

proc um {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }

proc branch_buffer {name x y input_net} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::sram_clock_cell] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block ${name}_out]
    $output_net setSigType CLOCK
    [$inst findITerm X] connect $output_net
    return $output_net
}

# Chain from a point to a target: down to the run banks' row (across_y), across above it, then
# down to the target, so that no repeater lands on a memory
proc branch_chain {prefix from_x from_y to_x to_y across_y input_net} {
    set first [expr {$from_y - $across_y}]
    set across [expr {abs($to_x - $from_x)}]
    set last [expr {$across_y - $to_y}]
    set length [expr {$first + $across + $last}]
    set steps [expr {max(1, int(ceil($length / $::sram_repeater_distance)))}]
    set direction [expr {$to_x >= $from_x ? 1.0 : -1.0}]
    set net $input_net
    for {set step 1} {$step <= $steps} {incr step} {
        set along [expr {$length * $step / $steps}]
        if {$along <= $first} {
            set x $from_x
            set y [expr {$from_y - $along}]
        } elseif {$along <= $first + $across} {
            set x [expr {$from_x + $direction * ($along - $first)}]
            set y $across_y
        } else {
            set x $to_x
            set y [expr {$across_y - ($along - $first - $across)}]
        }
        set name [expr {$step == $steps ? "${prefix}_tap" : "${prefix}_$step"}]
        set net [branch_buffer $name $x $y $net]
    }
    return $net
}

# Memories whose clock pin was taken off the register tree
set banks {}
foreach bank {run_bank0 run_bank1 threshold_bank0 threshold_bank1} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*u_${bank}\[./\]*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 992 "SRAM clock: [llength $found] macros found for $bank, one expected."
    }
    set pin [[lindex $found 0] findITerm A_CLK]
    if {[$pin getNet] ne "NULL"} {
        utl::error FLW 993 "SRAM clock: $bank still has a clock net."
    }
    dict set banks $bank $pin
}

proc pin_x {pin} {
    lassign [$pin getAvgXY] found x y
    return [um $x]
}

# Each pair's buffer stands midway between its two clock pins, a row above the keep-out
proc pair_point {first second} {
    set top [um [[[$first getInst] getBBox] yMax]]
    return [list [expr {([pin_x $first] + [pin_x $second]) / 2}] [expr {$top + $::sram_halo + 2.0}]]
}
lassign [pair_point [dict get $banks run_bank0] [dict get $banks run_bank1]] run_x run_y
lassign [pair_point [dict get $banks threshold_bank0] [dict get $banks threshold_bank1]] threshold_x threshold_y

# Root at the lane's clock pin
set clock_net [[$block findBTerm clk] getNet]
lassign [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] box
set pin_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
set root_x [expr {[um [[$block getCoreArea] xMin]] + 2.0}]
set root_net [branch_buffer sram_clk_root $root_x $pin_y $clock_net]

set run_net [branch_chain sram_clk_run $root_x $pin_y $run_x $run_y $run_y $root_net]
[dict get $banks run_bank0] connect $run_net
[dict get $banks run_bank1] connect $run_net

set threshold_net [branch_chain sram_clk_threshold $root_x $pin_y $threshold_x $threshold_y $run_y $root_net]
[dict get $banks threshold_bank0] connect $threshold_net
[dict get $banks threshold_bank1] connect $threshold_net

# Held as built through repair and routing
set branch_cells [get_cells sram_clk_*]
set_dont_touch $branch_cells
foreach inst [$block getInsts] {
    if {[string match sram_clk_* [$inst getName]]} {
        set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
    }
}
utl::info FLW 994 "SRAM clock: [llength $branch_cells] branch buffers, run pair at\
    [format %.1f $run_x] um, threshold pair at [format %.1f $threshold_x] um."
detailed_placement
