# Span of the top's long data paths, from the centre of the registers that launch them to the
# centre of those that capture them: the write spine to each lane's hop, the commit word from
# the ring node to the sequencer, and the ring's pins to the node. openroad -exit
# path_spans.tcl, with DEF_FILE and LANE_LEF set.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(LANE_LEF)
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc centre {pattern} {
    set block [ord::get_db_block]
    set count 0
    set x 0.0
    set y 0.0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} { continue }
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
        incr count
    }
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} { continue }
        lassign [$bterm getFirstPinLocation] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
        incr count
    }
    if {$count == 0} {
        puts "SPAN FAIL nothing matches $pattern"
        exit 1
    }
    set dbu [$block getDefUnits]
    list $count [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]
}

proc span {label from to} {
    lassign [centre $from] from_count from_x from_y
    lassign [centre $to] to_count to_x to_y
    puts [format "SPAN %-32s %4d to %4d registers, (%.0f, %.0f) to (%.0f, %.0f) um, %.0f um apart" \
        $label $from_count $to_count $from_x $from_y $to_x $to_y \
        [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]]
}

span "write spine, arbiter to hop 0" {u_arbiter.wr_*} {u_hop0.out_data*}
span "write spine, arbiter to hop 1" {u_arbiter.wr_*} {u_hop1.out_data*}
span "write spine, arbiter to hop 2" {u_arbiter.wr_*} {u_hop2.out_data*}
span "write spine, arbiter to hop 3" {u_arbiter.wr_*} {u_hop3.out_data*}
span "commit word, node to sequencer" {u_ring.commit_data*} {u_sequencer.*}
span "ring input pins to the node" {ring_in_*} {u_ring.*}
span "ring node to output pins" {u_ring.ring_out*} {ring_out_*}
