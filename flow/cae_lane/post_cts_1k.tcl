# After the tree: the memories' own branch, the register tree's delay, the output registers'
# delay, the input registers' advance, then timing repair
set here [file dirname [info script]]
source $here/sram_clock.tcl
source $here/register_tree_delay.tcl

set block [ord::get_db_block]
source $here/port_clock_delay.tcl
source $here/input_clock_ahead.tcl

# The spare registers are sinks of the tree now, and are held from here on
foreach inst [$block getInsts] {
    if {[string match spare_*_dff_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

source $here/../cts_repair.tcl
