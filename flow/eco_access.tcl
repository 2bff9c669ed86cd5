# PIN ACCESS AROUND THE EDITS
# The router keeps the access points of cells that did not move, and a routed round can stop with DRT-1231
# on a pin of an untouched cell beside the edits whose net it rips up. The edited cells are legalised here,
# and every signal net of a cell within 0.5 um of a new, moved or resized cell, in its row or touching it,
# loses its wires, so that its pins get new access points. Clock nets keep theirs. The port round
# (flow/eco_ports.tcl) does the same inline.
proc clear_beside_edits {cells_before report} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} continue
        if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set bin 2000
    set buckets {}
    set edited {}
    dict for {name state} [cell_states] {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAP* [$master getName]]} continue
        set box [$inst getBBox]
        for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
            for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
                dict lappend buckets $bx,$by $inst
            }
        }
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} { lappend edited $inst }
    }
    set neighbours {}
    foreach inst $edited {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - 500}]
        set x1 [expr {[$box xMax] + 500}]
        set y0 [$box yMin]
        set y1 [$box yMax]
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                if {![dict exists $buckets $bx,$by]} continue
                foreach other [dict get $buckets $bx,$by] {
                    set near [$other getBBox]
                    if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} continue
                    dict set neighbours [$other getName] $other
                }
            }
        }
    }
    set cleared 0
    dict for {name inst} $neighbours {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            if {[$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts $report "eco: [llength $edited] cells edited, [dict size $neighbours] cells beside them, $cleared of their nets cleared for new pin access"
}
