# After detailed placement: setup repair, then the scan enable's tree
set here [file dirname [info script]]
source $here/../place_repair.tcl
source $here/scan_enable_tree.tcl
