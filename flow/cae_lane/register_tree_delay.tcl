# Register tree behind a delay at the clock pin
# With the split gates the register tree reaches the lane's registers about 0.1 ns earlier at the
# fast corner than with one gate across the lane, and the lanes' outputs then come too early for the
# top's east stations, which already sit at the trunk's root. One REGISTER_TREE_DELAY_CELL between
# the pin and the tree's root gives part of that back. The memory branch keeps its own start.

set block [ord::get_db_block]
set clock_net [$block findNet clk]
set roots {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match sram_clk_* [[$iterm getInst] getName]]} continue
    lappend roots [[$iterm getInst] getName]
}
if {[llength $roots] != 1} {
    utl::error FLW 998 "Register tree delay: [llength $roots] tree roots on clk, one expected."
}

set root [[$block findInst [lindex $roots 0]] findITerm A]
lassign [[$root getInst] getLocation] x y
set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::env(REGISTER_TREE_DELAY_CELL)] register_tree_delay]
$delay setLocation $x $y
$delay setPlacementStatus PLACED
[$delay findITerm A] connect $clock_net
set delayed [odb::dbNet_create $block register_tree_delay_out]
$delayed setSigType CLOCK
[$delay findITerm X] connect $delayed
$root disconnect
$root connect $delayed
detailed_placement
utl::info FLW 998 "Register tree delay: $::env(REGISTER_TREE_DELAY_CELL) in front of [lindex $roots 0]."
