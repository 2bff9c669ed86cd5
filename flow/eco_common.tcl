# Procedures of the routed ECO rounds (flow/eco_clock.tcl, flow/eco_repair.tcl).

proc report_slack {report when} {
    foreach corner {slow fast} {
        puts $report [format "%s setup wns %.1f tns %.1f hold wns %.1f (%s)" $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] $when]
    }
    flush $report
}

# Master, place and orientation of every cell, and the pins of every net, to find what a round touched.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach term [$net getITerms] { lappend terms [[$term getInst] getName]/[[$term getMTerm] getName] }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# Rising clock arrival at a pin at SS, of whichever clock reaches it; empty if none does.
proc clock_arrival_at {pin} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    dict for {clock corners} $times {
        if {[dict exists $corners slow]} { return [sta::time_sta_ui [dict get $corners slow]] }
    }
    return ""
}

# PIN ACCESS AROUND THE EDITS
# The router keeps the access points of cells that did not move, and it stops with DRT-1231 on a pin of an
# untouched cell beside an edit whose access the routed wires around it now block. The base's clock round on
# the RTL of allocation step 3 with its lookup rule stopped so three times, each on another pin beside its
# edits. So every signal net of a cell that lies within 0.5 um of a new, moved or resized cell, in its row or
# touching it, loses its wires before the route. Clock nets keep theirs.
proc clear_beside_edits {cells_before} {
    set block [ord::get_db_block]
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
    puts "eco: [llength $edited] cells edited, [dict size $neighbours] cells beside them, $cleared of their nets cleared for new pin access"
}

# Legalises the new and resized cells only, so that routed neighbours stay where they are, takes the wires
# off every net with a new, moved or resized pin, and routes those nets again.
proc route_touched {cells_before pins_before drc_report} {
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
    check_placement -verbose
    clear_beside_edits $cells_before

    set pins_after [net_pins]
    set moved {}
    dict for {name state} [cell_states] {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} { dict set moved $name 1 }
    }
    set changed 0
    dict for {name pins} $pins_after {
        set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
        foreach pin $pins {
            if {[dict exists $moved [file dirname $pin]]} { set touched 1; break }
        }
        if {$touched} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            incr changed
        }
    }
    puts "eco: [dict size $moved] cells added, moved or resized, $changed nets to route again"

    # The router can stop with DRT-1231 on a pin whose net the round did not touch (the scan-enable pin of a
    # stream-table register in the first routed ECO). A router that stops has taken the routed wires in and
    # loses them, so the session cannot route again: the pin goes to $build/eco_stops.txt and the session
    # ends with an error, and the flow runs the stage again, whose nets of those pins lose their wires before
    # the route. The file is kept for every later round of the build. The round also leaves a mark beside its
    # router report, so that its next attempt routes every signal net again.
    set stops $::build/eco_stops.txt
    if {[file exists $stops]} {
        set file [open $stops]
        foreach pin [split [string trim [read $file]] \n] {
            set inst [$block findInst [file dirname $pin]]
            if {$inst eq "NULL"} continue
            set net [[$inst findITerm [file tail $pin]] getNet]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            puts "eco: net [$net getName] of $pin routed again, since that pin stopped an earlier route"
        }
        close $file
    }
    # A round whose route stopped before routes every signal net again from its guides. On the base's layout
    # of the RTL with the lookup rule, the clock round's route stopped four times, each time on another pin, with
    # the nets of the earlier ones cleared.
    set stopped [file rootname $drc_report].stopped
    if {[file exists $stopped]} {
        set cleared 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
        puts "eco: an earlier route of this round stopped, so all $cleared routed signal nets are routed again"
    }

    # The guides restored from a routed database leave some resources counted twice, so a few overflows are
    # let through to the detailed router, which works on the real wires.
    global_route -end_incremental -allow_congestion

    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        set file [open $stops a]
        foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
            puts $file $pin
            puts "eco: the route stopped at $pin"
        }
        close $file
        set file [open $stopped a]
        puts $file [clock format [clock seconds] -format %Y-%m-%dT%H:%M:%S]
        close $file
        error $message
    }
    file delete $stopped
    return [list [dict size $moved] $changed]
}
