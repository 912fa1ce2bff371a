# The top with its four routed lanes for one corner (FLAT_CORNER), as flat timing reads them
set corner $::env(FLAT_CORNER)
set lane_dir $::env(LANE_RESULTS)
set top_dir $::env(TOP_RESULTS)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Memories: release 1.0's two, or those that FLAT_SRAMS names
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
if {[info exists ::env(FLAT_SRAMS)]} { set srams $::env(FLAT_SRAMS) }

set corners {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}}
lassign [dict get $corners $corner] cell_corner sram_corner
set libraries [list $platform/lib/sg13g2_stdcell_${corner}_$cell_corner.lib]
foreach sram $srams {
    lappend libraries $sram_dir/${sram}_${corner}_$sram_corner.lib
}
set netlists [list $lane_dir/cae_lane_timing.v $top_dir/cae_top_timing.v]
set parasitics [list $top_dir/cae_top_$corner.spef $lane_dir/cae_lane_$corner.spef]
set constraints $::env(FLAT_SDC)

foreach file [concat $libraries $netlists $parasitics [list $constraints]] {
    if {![file readable $file]} {
        puts "FLAT FAIL missing $file"
        exit 1
    }
}

foreach library $libraries { read_liberty $library }
foreach netlist $netlists { read_verilog $netlist }
link_design cae_top

# A memory without its Liberty would be linked as a black box and its paths left out
foreach netlist $netlists {
    set stream [open $netlist]
    set text [read $stream]
    close $stream
    foreach macro [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} $text]] {
        if {[llength [get_lib_cells -quiet */$macro]] == 0} {
            puts "FLAT FAIL no Liberty for $macro"
            exit 1
        }
    }
}

read_spef [lindex $parasitics 0]
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane [lindex $parasitics 1]
}

set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
