# Picture of the routed top's clock wiring over its lanes and strips: openroad -exit
# save_clock_picture.tcl, with DEF_FILE, PNG_FILE and EXTRA_LEFS set
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(EXTRA_LEFS) { read_lef $lef }
read_def $::env(DEF_FILE)

# Clock nets alone, over the lanes' outlines
set options {}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Reset Nets/Analog Nets/Scan} {
    lappend options -display_option [list $control false]
}
save_image -width 480 {*}$options $::env(PNG_FILE)
