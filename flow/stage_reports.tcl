# Views and checks of the placed design
# The DEF and netlist serve the pictures, early sign-off and the equivalence proof; the reports
# are read by scripts/check_flow_reports.

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

# Constraints
set setup [open $reports/3_place_check_setup.rpt w]
puts $setup "check_setup -verbose"
close $setup
check_setup -verbose >> $reports/3_place_check_setup.rpt

# Placement, macros included
set placement [open $reports/3_place_check_placement.rpt w]
if {[catch {check_placement -verbose} message]} {
    puts $placement "check_placement failed: $message"
} else {
    puts $placement "check_placement: clean"
}
set die [$block getDieArea]
puts $placement "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $placement "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient]\
        [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $placement

# Supply: every supply pin on a net, every net one connected grid
set supply [open $reports/3_place_supply.rpt w]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            puts $supply "unconnected [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/3_place_grid_$net.rpt} message]} {
        puts $supply "grid $net failed: $message"
    } else {
        puts $supply "grid $net connected"
    }
}
close $supply
