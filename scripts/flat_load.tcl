# The top with its four routed lanes for one corner (FLAT_CORNER), as flat timing reads them
set corner $::env(FLAT_CORNER)
set lane_dir $::env(LANE_RESULTS)
set top_dir $::env(TOP_RESULTS)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

set corners {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}}
lassign [dict get $corners $corner] cell_corner sram_corner
set libraries [list $platform/lib/sg13g2_stdcell_${corner}_$cell_corner.lib \
    $sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist_${corner}_$sram_corner.lib \
    $sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist_${corner}_$sram_corner.lib]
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

read_spef [lindex $parasitics 0]
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane [lindex $parasitics 1]
}

set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
