# Picture of a routed level, cells alone, with its spare clusters highlighted: openroad -gui
# save_spare_picture.tcl, with DEF_FILE, PNG_FILE and, for the top, EXTRA_LEFS
set platform $::env(PLATFORM_DIR)
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $sram_lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
if {[info exists ::env(EXTRA_LEFS)]} {
    foreach lef $::env(EXTRA_LEFS) { read_lef $lef }
}
read_def $::env(DEF_FILE)

set options {}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock Nets/Reset Nets/Analog Nets/Scan} {
    lappend options -display_option [list $control false]
}
select -type Inst -name spare_* -highlight 0
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -width 1000 {*}$options $::env(PNG_FILE)

# Selection needs the graphical mode, which would otherwise stay open
exit
