# Scan flops in place of plain ones
# A scan twin has two more pins (SCD, SCE), so the flop is rebuilt under its own name with the
# same nets. SCE goes to the scan enable now, SCD is left for the stitch after placement.
# It runs before the grid is built: scan replacement on this platform has crashed once the grid
# was in place.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
    $enable_port connect $enable_net
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    incr swapped
}
utl::info FLW 900 "Scan swap: $swapped flops replaced by their scan twins."
if {$swapped == 0} {
    utl::error FLW 901 "Scan swap found no flop to replace."
}
