# After detailed placement: the scan enable's tree, setup repair, then the core reset's tree
# On a trial of the taller top the setup repair rebuffered scan_en's slew chain with inverter
# pairs, which the tree step, taking out buffers alone, then kept, so scan_en got no tree. The
# tree is built first here and held through the repair.
set here [file dirname [info script]]
source $here/scan_enable_tree.tcl

set scan_tree [buffers_below $port_net]
set held [concat [list $port_net] $scan_tree [lmap inst $scan_tree { [$inst findITerm X] getNet }]]
foreach object $held { $object setDoNotTouch 1 }

source $here/../place_repair.tcl

foreach object $held { $object setDoNotTouch 0 }
utl::info FLW 983 "Scan enable: tree of [llength $scan_tree] buffers held through the setup repair."

source $here/reset_tree.tcl
