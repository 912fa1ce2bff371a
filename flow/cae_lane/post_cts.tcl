# After the tree: timing repair, then hold into the memories
set here [file dirname [info script]]
source $here/../cts_repair.tcl
source $here/sram_hold.tcl
