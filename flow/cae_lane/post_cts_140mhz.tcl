# After the tree: the memories' own branch, then timing repair
set here [file dirname [info script]]
source $here/sram_clock.tcl
source $here/../cts_repair.tcl

