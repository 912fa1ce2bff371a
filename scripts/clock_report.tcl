# Clock arrival at every register and memory clock pin, by group, for one corner a session
# CLOCK_LEVEL=top reads the top with its four routed lanes (as flat timing does), lane the lane
# alone. Groups are the first name of each instance path, lane registers and memories apart.

set level $::env(CLOCK_LEVEL)
set out $::env(CLOCK_OUT)
file mkdir $out

if {$level eq "top"} {
    source [file join [file dirname [info script]] flat_load.tcl]
} else {
    set corner $::env(FLAT_CORNER)
    set lane_dir $::env(LANE_RESULTS)
    set platform $::env(PLATFORM_DIR)
    set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    set corners {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}}
    lassign [dict get $corners $corner] cell_corner sram_corner
    read_liberty $platform/lib/sg13g2_stdcell_${corner}_$cell_corner.lib
    read_liberty $sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist_${corner}_$sram_corner.lib
    read_liberty $sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist_${corner}_$sram_corner.lib
    read_verilog $lane_dir/cae_lane_timing.v
    link_design cae_lane
    read_spef $lane_dir/cae_lane_$corner.spef
    set ::clock_tree_built 1
    read_sdc $::env(CLOCK_SDC)
    set_propagated_clock [all_clocks]
}

proc group_of {name} {
    set parts [split $name /]
    if {[llength $parts] > 1} {
        set kind [expr {[string match *u_macro* $name] ? "memories" : "registers"}]
        return "[lindex $parts 0] $kind"
    }
    if {[string first . $name] < 0} { return top_level }
    set first [lindex [split $name .] 0]
    regsub {\[.*} $first {} first
    return $first
}

# Arrival by group
set groups [dict create]
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} { continue }
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set instance [get_full_name [get_cells -of_objects $pin]]
    dict lappend groups "$clock [group_of $instance]" [list $early $late $name]
}

set report [open $out/clock_${level}_$corner.txt w]
puts $report [format "%-9s %-26s %6s %8s %8s %8s %8s" clock group sinks early mean late spread]
set extremes {}
dict for {key sinks} $groups {
    lassign $key clock group
    set group [lrange $key 1 end]
    set earliest 1e9
    set latest -1e9
    set total 0.0
    foreach sink $sinks {
        lassign $sink early late name
        if {$early < $earliest} { set earliest $early; set first_name $name }
        if {$late > $latest} { set latest $late; set last_name $name }
        set total [expr {$total + $late}]
    }
    set mean [expr {$total / [llength $sinks]}]
    puts $report [format "%-9s %-26s %6d %8.3f %8.3f %8.3f %8.3f" $clock $group [llength $sinks] \
        $earliest $mean $latest [expr {$latest - $earliest}]]
    lappend extremes $first_name $last_name
}

# Clock paths of the earliest and latest sink of each group, read from the capture side of the
# worst check at that register
puts $report ""
foreach name [lsort -unique $extremes] {
    set instance [get_cells -of_objects [get_pins $name]]
    set inputs [get_pins -of_objects $instance -filter "direction==input"]
    sta::redirect_string_begin
    report_checks -to $inputs -path_delay max -format full_clock_expanded -digits 3
    set text [sta::redirect_string_end]
    set capture 0
    set cells {}
    foreach line [split $text \n] {
        if {[string match "*data arrival time*" $line]} { set capture 1; continue }
        if {!$capture} { continue }
        if {[string first $name $line] >= 0} { break }
        if {[regexp {/(X|Y|GCLK|Q) \((sg13g2_\w+)\)} $line -> pin cell]} { lappend cells $cell }
    }
    puts $report "$name levels [llength $cells]: [join $cells { }]"
}
close $report
puts "CLOCK $level $corner written [dict size $groups] groups"
