# Before the tree: the memories off the register tree, then the split clock gates
set here [file dirname [info script]]
source $here/sram_clock_detach.tcl
source $here/clock_gate_split.tcl
