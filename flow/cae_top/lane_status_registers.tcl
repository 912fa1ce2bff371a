# Lanes' status registers at their lanes' pins
# A lane drives its four flags from its east edge, and its output budget leaves the top 3.0 ns from
# the pin to the register that takes them. Global placement pulled those registers toward the
# status hold and the status reset's loads, one of them across the block to the west strip
# (3.43 ns at the slow corner), so each goes to its pin's place in the east strip before
# detailed placement, which puts it on the nearest free sites.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset [expr {round(5.0 * $dbu)}]
set moved 0
foreach lane [$block getInsts] {
    if {![[$lane getMaster] isBlock]} { continue }
    foreach iterm [$lane getITerms] {
        if {![$iterm isOutputSignal] || ![string match seq_error* [[$iterm getMTerm] getName]]} { continue }
        set box [$iterm getBBox]
        set x [expr {[$box xMax] + $offset}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach load [[$iterm getNet] getITerms] {
            set register [$load getInst]
            if {[[$load getMTerm] getName] ne "D" || [$register findITerm SCD] eq "NULL"} { continue }
            $register setLocation $x $y
            incr moved
        }
    }
}
if {$moved != 16} {
    utl::error FLW 1625 "Lane status registers: $moved found at the lanes' flag pins, not 16."
}
utl::info FLW 1626 "Lane status registers: $moved placed at their lanes' flag pins."
