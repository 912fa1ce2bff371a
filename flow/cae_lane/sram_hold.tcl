# Hold into the memories
# The SRAMs' hold times at the fast corner are long (0.29 ns on A_DIN), and their inputs came out
# of repair with the thinnest hold in the lane (0.04 ns in flat timing of the top). Each memory
# input under 0.25 ns of hold slack in the lane's own timing (0.075 ns less in flat timing) gets delay cells of its own, as long as setup keeps 1 ns.
set target 0.25
set added 0
for {set round 0} {$round < 3} {incr round} {
    set pins {}
    foreach inst [get_cells -hierarchical *u_macro] {
        foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
            if {[get_property $pin is_clock]} { continue }
            set hold [get_property $pin slack_min]
            set setup [get_property $pin slack_max]
            if {$hold ne "" && $hold < $target && $setup > 1.0} { lappend pins $pin }
        }
    }
    if {[llength $pins] == 0} { break }
    foreach pin $pins {
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -buffer_name sram_hold \
            -net_name sram_hold_net
        incr added
    }
    estimate_parasitics -placement
}
utl::info FLW 970 "Memory hold: $added delay cells added."
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 3
