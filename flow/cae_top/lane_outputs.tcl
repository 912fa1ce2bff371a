# Lane outputs with more loads than the library's fanout limit
# A lane's output pin is a macro pin, so repair sets it no fanout limit, but the lane drives it
# from a cell whose limit is 8, and hold repair adds loads (pix_out_valid reached 12). Such a net
# gets one buffer for every 8 of its loads once the repairs are done.
set block [ord::get_db_block]
set count 0
foreach lane [$block getInsts] {
    if {![[$lane getMaster] isBlock]} { continue }
    foreach iterm [$lane getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] - 1 <= 8} { continue }
        set loads {}
        foreach load [$net getITerms] {
            if {$load eq $iterm} { continue }
            lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
        for {set first 0} {$first < [llength $loads]} {incr first 8} {
            insert_buffer -load_pins [get_pins [lrange $loads $first [expr {$first + 7}]]] \
                -buffer_cell sg13g2_buf_8 -buffer_name lane_output_buffer -net_name lane_output_net
        }
        incr count
    }
}
utl::info FLW 976 "Lane outputs: $count nets over the fanout limit buffered."
