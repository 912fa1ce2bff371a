# SRAM clock pins off the register tree
# The memories get a branch of their own after the tree is built (sram_clock.tcl), so the
# tree step sees only the registers and clock gates.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    $pin disconnect
    incr detached
}
if {$detached != 4} {
    utl::error FLW 990 "SRAM clock: $detached memory clock pins detached, 4 expected."
}
utl::info FLW 991 "SRAM clock: $detached memory clock pins taken off the register tree."
