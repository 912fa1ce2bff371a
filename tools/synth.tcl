# Synthesis of one level with gatesyn: gatesyn tools/synth.tcl TOP OUT_DIR SDC FILE.. [-blackbox MODULE]

set top [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set sources {}
set boxes {}
for {set i 3} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    if {$word eq "-blackbox"} {
        lappend boxes [lindex $argv [incr i]]
    } else {
        lappend sources $word
    }
}

set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count 8

# Slow corner, macros last. A build with other memories names them in SYNTH_SRAMS.
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
if {[info exists ::env(SYNTH_SRAMS)]} {
    set srams $::env(SYNTH_SRAMS)
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $srams {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires from the technology, not the library's wire-load model
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
flow_source $platform/setRC.tcl

# Cells left to layout or never wanted: pads (barred as in the flow, though not read here),
# latches, three-state drivers, hold delays, clock gates (instantiated ones stay) and scan
# flops, which come in after the floorplan.
set_dont_use -quiet {sg13g2_IOPad*}
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers as written, each with its own polarity, so that the netlist proves register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach module $boxes {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$sources
link_design

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

report_results
report_checks -path_count 20 -group_path_count 5
report_cell_usage -flat

write_netlist -flat $out/$top.v
