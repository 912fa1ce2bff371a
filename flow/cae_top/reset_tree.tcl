# Buffer tree of the core reset
# The synchronized core reset reaches about 3,000 registers of the top and the lanes' rst_n pins.
# Repair buffered it for slew as a chain over 20 buffers deep, whose recovery check at the far
# hops kept 0.48 ns of slack at the slow corner. Its buffers are taken out and the tree builder
# puts a balanced tree on it, as on scan_en; the nets are signals again afterwards.
set block [ord::get_db_block]

proc reset_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            lappend found $inst {*}[reset_buffers [[$inst findITerm X] getNet]]
        }
    }
    return $found
}

# The reset synchronizer's output: the test-mode mux behind its second stage
set stage2 ""
foreach inst [$block getInsts] {
    if {[string match u_core_reset.stage2* [$inst getName]]} { set stage2 $inst }
}
if {$stage2 eq ""} { utl::error FLW 978 "Reset tree: no u_core_reset.stage2 register." }
set reset_net ""
foreach iterm [[[$stage2 findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_mux2* [[$inst getMaster] getName]]} {
        set reset_net [[$inst findITerm X] getNet]
    }
}
if {$reset_net eq ""} { utl::error FLW 979 "Reset tree: no test-mode mux behind u_core_reset.stage2." }

set chain [reset_buffers $reset_net]
if {[llength $chain] > 0} {
    remove_buffers {*}[lmap inst $chain { $inst getName }]
}
set sinks [llength [$reset_net getITerms]]
clock_tree_synthesis -clk_nets [list [$reset_net getName]] -sink_clustering_size 8 \
    -distance_between_buffers 450 -no_inverters -buf_list {sg13g2_buf_8 sg13g2_buf_16}
unset_propagated_clock [all_clocks]

set tree [reset_buffers $reset_net]
foreach inst $tree { [[$inst findITerm X] getNet] setSigType SIGNAL }
$reset_net setSigType SIGNAL
utl::info FLW 980 "Reset tree: [llength $chain] repair buffers replaced by a tree of [llength $tree] for $sinks pins."

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
