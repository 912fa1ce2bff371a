# Setup slack at the slow corner of the top's long data paths, over both levels as flat timing
# reads them (FLAT_CORNER and the rest as for flat_timing.tcl)
source [file join [file dirname [info script]] flat_load.tcl]

proc pins_of {pattern direction} {
    if {$direction eq "from"} {
        set cells [get_cells -quiet $pattern]
        if {[llength $cells] == 0} { return [get_ports -quiet $pattern] }
        return [get_pins -of_objects $cells -filter "is_clock"]
    }
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} { return [get_ports -quiet $pattern] }
    return [get_pins -of_objects $cells -filter "direction==input"]
}

proc worst {label from to} {
    set starts [pins_of $from from]
    set ends [pins_of $to to]
    if {[llength $starts] == 0 || [llength $ends] == 0} {
        puts "SLACK FAIL $label: nothing matches"
        exit 1
    }
    set path [lindex [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        puts "SLACK FAIL $label: no path"
        exit 1
    }
    puts [format "SLACK %-32s %.3f ns" $label [sta::time_sta_ui [$path slack]]]
}

worst "write spine, arbiter to hop 0" {u_arbiter.wr_*} {u_hop0.*}
worst "write spine, arbiter to hop 1" {u_arbiter.wr_*} {u_hop1.*}
worst "write spine, arbiter to hop 2" {u_arbiter.wr_*} {u_hop2.*}
worst "write spine, arbiter to hop 3" {u_arbiter.wr_*} {u_hop3.*}
worst "commit word, node to sequencer" {u_ring.commit_data*} {u_sequencer.*}
worst "ring input pins to the node" {ring_in_*} {u_ring.*}
worst "ring node to output pins" {u_ring.ring_out*} {ring_out_*}
