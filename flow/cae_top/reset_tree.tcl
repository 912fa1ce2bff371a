# Buffer trees of the synchronized resets
# The synchronized core reset reaches about 3,000 registers of the top and the lanes' rst_n pins.
# Repair buffered it for slew as a chain over 20 buffers deep, whose recovery check at the far
# hops kept 0.48 ns of slack at the slow corner. Its buffers are taken out and the tree builder
# puts a balanced tree on it, as on scan_en; the nets are signals again afterwards. The 140 MHz
# grade gives the ring reset a tree too.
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

# Synchronizers whose resets get a tree: the core reset's, and the grade's own list (RESET_TREES)
set synchronizers {u_core_reset}
if {[info exists ::env(RESET_TREES)]} { set synchronizers $::env(RESET_TREES) }

foreach synchronizer $synchronizers {
    # The reset synchronizer's output: the test-mode mux behind its second stage
    set stage2 ""
    foreach inst [$block getInsts] {
        if {[string match $synchronizer.stage2* [$inst getName]]} { set stage2 $inst }
    }
    if {$stage2 eq ""} { utl::error FLW 978 "Reset tree: no $synchronizer.stage2 register." }
    # Repair may have put buffers between the register and the mux: they are passed
    set reset_net ""
    set nets [list [[$stage2 findITerm Q] getNet]]
    while {$reset_net eq "" && [llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal]} continue
                if {[string match sg13g2_mux2* [[$inst getMaster] getName]]} {
                    set reset_net [[$inst findITerm X] getNet]
                } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm X] getNet]
                }
            }
        }
        set nets $next
    }
    if {$reset_net eq ""} { utl::error FLW 979 "Reset tree: no test-mode mux behind $synchronizer.stage2." }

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

    # Later repairs resized and chained the ring reset's tree at 7.14 ns, past one core period
    # from its pin in shift mode, so that grade keeps each tree as built (RESET_TREE_KEEP)
    if {[info exists ::env(RESET_TREE_KEEP)]} {
        foreach inst $tree {
            $inst setDoNotTouch 1
            [[$inst findITerm X] getNet] setDoNotTouch 1
        }
    }
    utl::info FLW 980 "Reset tree: [llength $chain] repair buffers replaced by a tree of [llength $tree] for $sinks pins."
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
