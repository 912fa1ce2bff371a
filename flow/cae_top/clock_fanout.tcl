# Clock nets over the fanout limit
# The tree builder leaves a tap with a few registers unbuffered, and with the lanes' status ports
# on their east edge an east strip tap drove 14 pins at 7.14 ns, over the library's limit of 8.
# The pins of such a net are split by place into groups of 8 at most, each behind a buffer of
# its own at the group's centre. A net within the limit is left as it is.
set block [ord::get_db_block]
set added 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {[llength $sinks] <= 8} continue
    set groups [expr {int(ceil([llength $sinks] / 8.0))}]
    set size [expr {int(ceil(double([llength $sinks]) / $groups))}]
    set sinks [lsort -integer -index 2 [lsort -integer -index 1 $sinks]]
    for {set index 0} {$index < $groups} {incr index} {
        set group [lrange $sinks [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            set sum_x [expr {$sum_x + [lindex $sink 1]}]
            set sum_y [expr {$sum_y + [lindex $sink 2]}]
        }
        set name [$net getName]_split$index
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_out]
        $output setSigType CLOCK
        foreach sink $group {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $output
        }
        [$buffer findITerm X] connect $output
        [$buffer findITerm A] connect $net
        incr added
    }
    utl::info FLW 996 "Clock fanout: [$net getName] split into $groups groups."
}
if {$added} {
    detailed_placement
    estimate_parasitics -placement
}
