# Failing setup and recovery paths by class, one corner a session
# PATH_LEVEL=lane reads the routed lane alone against PATH_SDC, flat the top with its four lanes
# as flat timing does. Each endpoint counts once, under the class of its worst path.

set level $::env(PATH_LEVEL)
if {$level eq "flat"} {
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
    read_sdc $::env(PATH_SDC)
    set_propagated_clock [all_clocks]
}

proc lane_of {name} {
    if {[regexp {^(u_lane[0-3])/} $name -> lane]} { return $lane }
    return top
}

proc class_of {level start end start_clock end_clock} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set end_pin [lindex [split $end_name /] end]
    if {$start_clock ne $end_clock} { return "ring crossings" }
    if {$end_pin in {RESET_B SET_B}} { return "resets and recovery" }
    if {[string match *u_macro/* $start_name]} { return "SRAM reads" }
    if {[string match *u_macro/* $end_name]} { return "SRAM inputs" }
    set start_port [expr {[get_property $start is_port]}]
    set end_port [expr {[get_property $end is_port]}]
    if {$level eq "lane"} {
        if {$start_port || $end_port} { return "lane boundary" }
        return "lane-internal logic"
    }
    if {$start_port || $end_port} { return "ports" }
    set start_lane [lane_of $start_name]
    set end_lane [lane_of $end_name]
    if {$start_lane ne $end_lane} { return "lane boundary" }
    if {$start_lane eq "top"} { return "top-internal logic" }
    return "lane-internal logic"
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0.0]
set table [dict create]
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_clock [get_name [get_property $path startpoint_clock]]
    set end_clock [get_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    set class [class_of $level $start $end $start_clock $end_clock]
    if {![dict exists $table $class]} {
        dict set table $class [list 0 $slack "" ""]
    }
    lassign [dict get $table $class] count worst worst_start worst_end
    incr count
    if {$slack <= $worst} {
        set worst $slack
        set worst_start [get_full_name $start]
        set worst_end [get_full_name $end]
    }
    dict set table $class [list $count $worst $worst_start $worst_end]
}

puts "CLASSES $level $corner [llength $paths] failing endpoints"
foreach class [lsort [dict keys $table]] {
    lassign [dict get $table $class] count worst worst_start worst_end
    puts [format "CLASS %-22s %6d endpoints, worst %8.3f ns, %s -> %s" $class $count $worst $worst_start $worst_end]
}
