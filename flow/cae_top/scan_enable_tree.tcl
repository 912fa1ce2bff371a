# Buffer tree of scan_en
# scan_en reaches every scan flop of the top, about 3,100 pins over the whole die. Repair buffers
# it for slew as one long chain, 55 buffers and 6.7 ns deep to the east stations, which misses
# its budget at the core period. Its buffers are taken out and the tree builder, which clusters
# by place, builds a balanced tree on it instead. The nets are then signals again, and the clocks
# stay ideal until the clock-tree step.
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]

proc buffers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            lappend found $inst {*}[buffers_below [[$inst findITerm X] getNet]]
        }
    }
    return $found
}

set chain [buffers_below $port_net]
if {[llength $chain] > 0} {
    remove_buffers {*}[lmap inst $chain { $inst getName }]
}
set port_net [[$block findBTerm scan_en] getNet]
set sinks [llength [$port_net getITerms]]
clock_tree_synthesis -clk_nets [list [$port_net getName]] -sink_clustering_size 8 \
    -distance_between_buffers 450 -no_inverters -buf_list {sg13g2_buf_8 sg13g2_buf_16}
unset_propagated_clock [all_clocks]

set tree [buffers_below $port_net]
foreach inst $tree { [[$inst findITerm X] getNet] setSigType SIGNAL }
$port_net setSigType SIGNAL
utl::info FLW 975 "Scan enable: [llength $chain] repair buffers replaced by a tree of [llength $tree] for $sinks pins."

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
