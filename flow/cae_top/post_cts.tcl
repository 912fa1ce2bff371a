# After the trees: strip taps delayed to their lanes, then timing repair
set here [file dirname [info script]]
source $here/clock_balance.tcl
source $here/../cts_repair.tcl
