# Hold-repair cells of a lane by endpoint group and by cause, at the fast corner
# Runs in the flow's setting on the routed lane (6_final.odb with its fast-corner SPEF). With
# HOLD_LIST_STAGE set it only lists the hold cells of that saved stage, so that a second session
# can tell the cells of the tree stage's repair from those of the post-route repair.
set results $::env(RESULTS_DIR)

if {[info exists ::env(HOLD_LIST_STAGE)]} {
    read_db $results/$::env(HOLD_LIST_STAGE).odb
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} { puts "HOLDNAME [$inst getName]" }
    }
    exit
}

foreach lib $::env(FAST_LIB_FILES) { read_liberty $lib }
read_db $results/6_final.odb

# The constraints name the slow library in their drivers, which the fast corner lacks
set source [open $results/6_final.sdc]
set constraints [regsub -all {\-library \S+ } [read $source] {}]
close $source
set copy [file join $::env(OBJECTS_DIR) hold_causes.sdc]
set sink [open $copy w]
puts $sink $constraints
close $sink
read_sdc $copy
set_propagated_clock [all_clocks]
read_spef $results/cae_lane_fast.spef
report_worst_slack -min > /dev/null

# Cells of the tree stage's and the global route stage's repairs, listed by earlier sessions
proc read_list {variable} {
    set names [dict create]
    if {[info exists ::env($variable)]} {
        set list [open $::env($variable)]
        foreach line [split [read $list] \n] {
            if {[lindex $line 0] eq "HOLDNAME"} { dict set names [lindex $line 1] 1 }
        }
        close $list
    }
    return $names
}
set tree_cells [read_list HOLD_CTS_LIST]
set route_cells [read_list HOLD_GRT_LIST]
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.12}]

proc is_padding {inst} { regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName] }

# Endpoint group of a hold path
proc group_of {start end} {
    set start_pin [get_full_name $start]
    set end_pin [get_full_name $end]
    if {[string match *u_macro* $end_pin]} { return "memory inputs" }
    if {[string match *u_macro* $start_pin]} { return "memory outputs" }
    if {[regexp {/(SCD|SCE)$} $end_pin] || [string match scan_* $start_pin] || [string match scan_* $end_pin]} {
        return "scan"
    }
    if {[regexp {/RESET_B$} $end_pin] || $start_pin eq "rst_n"} { return "reset" }
    if {[get_ports -quiet $start_pin] ne ""} {
        regexp {^([a-z]+_)} $start_pin prefix
        return "lane inputs $prefix*"
    }
    if {[get_ports -quiet $end_pin] ne ""} {
        regexp {^([a-z]+_)} $end_pin prefix
        return "lane outputs $prefix*"
    }
    return "internal register to register"
}

# Worst hold path through each hold cell
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { lappend cells [$inst getName] }
}
set groups [dict create]
set causes [dict create]
set table [dict create]
foreach name $cells {
    set output [get_pins -quiet $name/X]
    set paths [find_timing_paths -path_delay min -through $output -group_path_count 1]
    if {[llength $paths] == 0} {
        dict incr groups "no timed path"
        dict incr causes "no timed path"
        continue
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]

    # Delay of the padding cells on the path, each from its input to its output
    set padding 0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst_name [get_name [get_property $pin instance]]
        if {$previous ne "" && [string match hold* $inst_name] && [get_property $pin direction] eq "output"} {
            set padding [expr {$padding + [get_property $point arrival] - $previous}]
        }
        set previous [get_property $point arrival]
    }
    set bare [expr {$slack - $padding}]

    # Clock arrivals at both ends, earliest at the fast corner, where hold is timed
    set launch 0.0
    set capture 0.0
    if {[get_ports -quiet [get_full_name $start]] eq ""} {
        set clock_pin [get_pins -quiet -of_objects [get_property $start instance] -filter "is_clock==1"]
        if {$clock_pin ne ""} { set launch [get_property [lindex $clock_pin 0] arrival_min_rise] }
    }
    if {[get_ports -quiet [get_full_name $end]] eq ""} {
        set clock_pin [get_pins -quiet -of_objects [get_property $end instance] -filter "is_clock==1"]
        if {$clock_pin ne ""} { set capture [get_property [lindex $clock_pin 0] arrival_max_rise] }
    }
    set skew [expr {$capture - $launch}]

    set group [group_of $start $end]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {$bare >= $margin} {
        set cause "estimate, meets the margin without it"
    } elseif {$bare >= 0} {
        set cause "repair margin"
    } elseif {[string match *u_macro* $start_name] || [string match *u_macro* $end_name]} {
        set cause "memory clock branch offset"
    } elseif {[get_ports -quiet $start_name] ne "" || [get_ports -quiet $end_name] ne ""} {
        set cause "port budget minimum"
    } elseif {$bare + $skew >= 0} {
        set cause "tree skew between leaf clusters"
    } else {
        set cause "short path"
    }
    if {[dict exists $tree_cells $name]} {
        set stage "tree stage"
    } elseif {[dict exists $route_cells $name]} {
        set stage "global route stage"
    } else {
        set stage "post-route"
    }
    dict incr groups $group
    dict incr causes $cause
    dict incr table "$group | $cause | $stage"
    if {[info exists ::env(VERBOSE)]} {
        puts [format "HOLDCELL %s %s %s -> %s slack %.3f padding %.3f bare %.3f skew %.3f %s | %s | %s" \
            $name [[[[ord::get_db_block] findInst $name] getMaster] getName] $start_name $end_name \
            $slack $padding $bare $skew $group $cause $stage]
    }
}

foreach group [lsort [dict keys $groups]] { puts [format "HOLDGROUP %5d  %s" [dict get $groups $group] $group] }
foreach cause [lsort [dict keys $causes]] { puts [format "HOLDCAUSE %5d  %s" [dict get $causes $cause] $cause] }
foreach row [lsort [dict keys $table]] { puts [format "HOLDROW %5d  %s" [dict get $table $row] $row] }
puts "HOLDTOTAL [llength $cells] margin $margin"
