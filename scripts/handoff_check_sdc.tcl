# A plain SDC read alone in a bare timer session on the routed netlist
# Runs in sta; CHECK_NETLISTS, CHECK_LIBERTY, CHECK_TOP and CHECK_SDC come from the environment.
set sdc $::env(CHECK_SDC)
set name [file tail $sdc]

foreach library $::env(CHECK_LIBERTY) { read_liberty $library }
foreach netlist $::env(CHECK_NETLISTS) { read_verilog $netlist }
link_design $::env(CHECK_TOP)

# Its commands must not lean on the helper or on variables of their own
set input [open $sdc]
set commands [lsearch -all -inline -not -regexp [split [read $input] \n] {^\s*#}]
close $input
set problems {}
foreach pattern {source at_mean_arrival mean_clock_arrival {$}} {
    if {[string first $pattern [join $commands \n]] >= 0} { lappend problems "uses '$pattern'" }
}

sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set report [sta::redirect_string_end]
if {$failed} { lappend problems "read_sdc: $message" }
foreach line [split $report \n] {
    if {[regexp {^(Warning|Error)} $line]} { lappend problems $line }
}
if {[info commands at_mean_arrival] ne ""} { lappend problems "the helper is loaded" }

foreach problem $problems { puts "sdc_check: FAIL $name: $problem" }
if {[llength $problems]} { exit 1 }
puts "sdc_check: $name read on $::env(CHECK_TOP) with no warning or error"
