# Picture of release 1.6's top, cells alone, with the cells that the ECO added highlighted:
# openroad -gui save_r16_picture.tcl, with DEF_FILE, PNG_FILE, EXTRA_LEFS, AREA (x0 y0 x1 y1 in
# um) and ADDED (the added cells' names)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(EXTRA_LEFS) { read_lef $lef }
read_def $::env(DEF_FILE)

set options {}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock Nets/Reset Nets/Analog Nets/Scan} {
    lappend options -display_option [list $control false]
}

foreach name $::env(ADDED) {
    select -type Inst -name $name -highlight 0
}

save_image -area $::env(AREA) -width 700 {*}$options $::env(PNG_FILE)

# Selection needs the graphical mode, which would otherwise stay open
exit
