# After the trees: the spare registers are sinks of the tree now and are held from here on, then
# release 1.2's steps
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_dff_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
source [file dirname [info script]]/post_cts_r12.tcl
