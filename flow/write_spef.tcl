# Parasitics of a routed level, one SPEF a corner
# The platform's extraction rules are nominal. The slow and fast corners take the wire
# capacitance 12% up and down, the spread of the kit's other rule sets, by the SPEF's unit.
read_db $::env(RESULTS_DIR)/6_final.odb
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)

set nominal $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_typ.spef
write_spef $nominal

set source [open $nominal]
set text [read $source]
close $source
foreach {corner scale} {slow 1.12 fast 0.88} {
    set first [string first "*C_UNIT 1 PF" $text]
    if {$first < 0} { utl::error FLW 950 "No capacitance unit in $nominal." }
    set scaled [string replace $text $first [expr {$first + 11}] "*C_UNIT $scale PF"]
    set target [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.spef w]
    puts -nonewline $target $scaled
    close $target
}

