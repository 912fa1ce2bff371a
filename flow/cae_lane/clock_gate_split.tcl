# Clock gates split by side of the lane
# The pixel pipeline's registers (in_pixels to out_pixels) sit near the west pins, while their
# gates' other registers sit at the east end, so one gate's tree spanned the lane and set the
# whole tree's insertion. Each gate in CLOCK_SPLIT_GATES whose registers lie on both sides of
# CLOCK_SPLIT_X gets a twin for the west ones, with the same clock, enable and scan enable,
# before the tree is built.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_x [expr {$::env(CLOCK_SPLIT_X) * $dbu}]

foreach name $::env(CLOCK_SPLIT_GATES) {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
        utl::error FLW 1600 "Clock gate split: no gate $name."
    }

    # Sinks by side
    set west {}
    set east 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        lassign [$sink getLocation] x y
        if {$x < $split_x} {
            lappend west [list [$sink getName] [[$iterm getMTerm] getName] $x $y]
        } else {
            incr east
        }
    }
    if {[llength $west] == 0 || $east == 0} {
        utl::info FLW 1601 "Clock gate split: $name has [llength $west] sinks west and $east east of x = $::env(CLOCK_SPLIT_X) um, so it stays whole."
        continue
    }

    # Twin at the west sinks' centre
    set twin [odb::dbInst_create $block [$gate getMaster] ${name}_west]
    set sum_x 0
    set sum_y 0
    foreach sink $west {
        incr sum_x [lindex $sink 2]
        incr sum_y [lindex $sink 3]
    }
    $twin setLocation [expr {$sum_x / [llength $west]}] [expr {$sum_y / [llength $west]}]
    $twin setPlacementStatus PLACED
    foreach pin {CLK GATE SCE} {
        [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_west_gclk]
    $net setSigType CLOCK
    [$twin findITerm GCLK] connect $net
    foreach sink $west {
        lassign $sink sink_name pin
        set iterm [[$block findInst $sink_name] findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
    utl::info FLW 1602 "Clock gate split: $name keeps $east sinks, ${name}_west takes [llength $west]."
}
detailed_placement
