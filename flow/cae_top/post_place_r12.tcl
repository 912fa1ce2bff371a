# After detailed placement: release 1.0's setup repair and scan enable tree, then the core
# reset's tree
set here [file dirname [info script]]
source $here/post_place.tcl
source $here/reset_tree.tcl
