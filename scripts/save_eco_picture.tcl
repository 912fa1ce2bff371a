# Picture of one area of the routed top, cells alone, with the cells that the ECO added
# highlighted: openroad -gui save_eco_picture.tcl, with DEF_FILE, PNG_FILE, EXTRA_LEFS, AREA
# (x0 y0 x1 y1 in um) and, for the ECO'd top, ECO_RECORD (the ECO's report of added cells)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(EXTRA_LEFS) { read_lef $lef }
read_def $::env(DEF_FILE)

set options {}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock Nets/Reset Nets/Analog Nets/Scan} {
    lappend options -display_option [list $control false]
}

# Added cells, one a line after the count in the record
if {[info exists ::env(ECO_RECORD)]} {
    set record [open $::env(ECO_RECORD)]
    foreach line [split [read $record] \n] {
        if {[regexp {^  (\S+) sg13g2_} $line -> name]} {
            select -type Inst -name [string map {\\ {}} $name] -highlight 0
        }
    }
    close $record
}

save_image -area $::env(AREA) -width 480 {*}$options $::env(PNG_FILE)

# Selection needs the graphical mode, which would otherwise stay open
exit
