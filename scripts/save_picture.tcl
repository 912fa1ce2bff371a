# Picture of a placed or routed DEF: openroad -exit save_picture.tcl, with DEF_FILE and PNG_FILE
# set, and EXTRA_LEFS for hardened blocks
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

save_image -width 1000 $::env(PNG_FILE)
