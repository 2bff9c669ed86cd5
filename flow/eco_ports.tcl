source flow/common.tcl
source flow/eco_common.tcl
read_stage 5_5_eco
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]
# The routed ECO runs alone on the machine, at a thread count of its own, as detailed routing does.
set_thread_count 12

# THIRD ROUTED ROUND: PORT REGISTERS, SLEW AND THE LAST MISSES
# Runs on the swapped layout and its extracted wires (the swaps keep every wire, so 5_5_eco.spef holds), and
# edits only what misses there: port registers more than 40 ps after the mean, slew and capacitance over the
# limits, setup and hold under 0 at either corner. A layout where nothing misses is written back unchanged,
# with no new route.
# The SDC takes its port budgets from the register nearest the mean arrival when it is read, so the wires
# come first. Read ahead of them, it chose that register by arrivals without wires, and on the final drop's
# first swapped layout hold at SS read -11.2 ps where it reads -24.4 ps with the wires first (sign-off: -25.7).
foreach corner {slow fast} { read_spef -corner $corner $build/5_5_eco.spef }
set ::clock_tree_built 1
read_constraints func
set report [open $build/5_6_ports.txt w]
report_slack $report "extracted, after the threshold swaps"

set cells_before [cell_states]
set pins_before [net_pins]
global_route -start_incremental

# PORT REGISTERS BEHIND A LATE BRANCH
# The repair round (flow/eco_repair.tcl) moves a late port register only where a padding or split buffer
# drives its leaf. In the final drop's first closure run 64 port registers of clk stood 67 to 88 ps after the
# mean at SS on leaves below repeaters that the clock round had put on long branch wires, all of them behind
# one or two single-input buffers between the branch and the leaf. A late port register's leaf is driven
# instead from the input net of the buffer above it, or of the one above that: the first whose extracted
# arrival brings the register within 35 ps of the mean, if that lies no more than 30 ps before it. The mean here
# is the arrival of the SDC's reference register, the one nearest the mean, from which sign-off counts. A leaf
# whose loads are all such registers moves whole; otherwise the late registers get a new buffer of the leaf's
# kind at their centre, on that net, and the leaf keeps the rest.
proc port_register_pins {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk axi_clk scan_en}} { lappend inputs $port }
    }
    set found {}
    foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanin -to [all_outputs] -flat -startpoints_only]] {
        set term [sta::sta_to_db_pin $pin]
        if {$term eq "NULL" || ![[[$term getInst] getMaster] isSequential]} continue
        if {[string match ICG* [[[$term getInst] getMaster] getName]]} continue
        dict set found [get_full_name [get_cells -of_objects $pin]]/CLK 1
    }
    return [dict keys $found]
}

# The driving instance of a net, if it is a single-input buffer (input A, output Y), else "".
proc driving_buffer {net} {
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} { return "" }
        set inputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { incr inputs }
        }
        return [expr {$inputs == 1 ? $inst : ""}]
    }
    return ""
}

sta::worst_slack_cmd max
set reference_pin [get_full_name [lindex $::core_clock [expr {[lsearch $::core_clock -reference_pin] + 1}]]]
set register_mean [clock_arrival_at $reference_pin]
set plans {}
set late_ports 0
foreach name [port_register_pins] {
    set arrival [clock_arrival_at $name]
    if {$arrival eq "" || $arrival - $register_mean <= 40.0} continue
    incr late_ports
    set term [sta::sta_to_db_pin [get_pins $name]]
    set leaf [driving_buffer [$term getNet]]
    if {$leaf eq ""} {
        puts [format "eco: port register %s %.1f ps after the mean, its leaf is no buffer" $name [expr {$arrival - $register_mean}]]
        continue
    }
    set leaf_input [clock_arrival_at [$leaf getName]/A]
    set above [driving_buffer [[$leaf findITerm A] getNet]]
    set chosen ""
    for {set level 1} {$level <= 2 && $above ne ""} {incr level} {
        set tap [clock_arrival_at [$above getName]/A]
        set landing [expr {$arrival - ($leaf_input - $tap) - $register_mean}]
        if {$landing < -30.0} break
        if {$landing <= 35.0} { set chosen [list [[$above findITerm A] getNet] $landing]; break }
        set above [driving_buffer [[$above findITerm A] getNet]]
    }
    if {$chosen eq ""} {
        puts [format "eco: port register %s %.1f ps after the mean, no tap above its leaf %s lands it" $name \
            [expr {$arrival - $register_mean}] [$leaf getName]]
        continue
    }
    lassign $chosen tap_net landing
    dict lappend plans [list [$leaf getName] [$tap_net getName]] [list $term $arrival $landing $name]
}

# LOAD ON THE TAP
# A tap net carries other leaves too. On the base's first layout of the step-3 RTL four new leaf buffers on one
# tap net delayed the net's other loads by 20 ps, and four port registers below them, which had been 38 ps
# after the mean, reached 74 ps in sign-off. So each move is timed on placement estimates before and after,
# the change is added to every port register's extracted arrival, and a move that takes another port register
# more than 40 ps after the mean is undone.
# The estimates are made in a session of their own (ECO_PORTS_TRIAL=1), which writes each planned move's
# verdict to $build/5_6_ports_moves.txt and ends; the round's session then applies the moves kept there with
# no estimate. After a placement estimate in the round's own session, repair_design stopped with EST-0104
# (inconsistent parasitics state) even with the extracted wires read again, with or without the estimator's
# source set to global or detailed routing (on the base's 5_5_eco of the RTL with the lookup rule). With the
# 40 ps bound lowered to 20 ps on that layout, to plan moves, the trial kept all four planned moves (seven
# registers) and the round's session applied them and went through repair_design; with one verdict taken out
# of the file, the round's session stopped on the missing verdict.
set trial_mode [expr {[info exists ::env(ECO_PORTS_TRIAL)] && $::env(ECO_PORTS_TRIAL)}]
set verdict_file $build/5_6_ports_moves.txt
proc port_arrivals {names} {
    sta::worst_slack_cmd max
    set times {}
    foreach name [concat [list $::reference_pin] $names] { dict set times $name [clock_arrival_at $name] }
    return $times
}
set port_names [port_register_pins]
set verdicts {}
if {$trial_mode} {
    set verdict_out [open $verdict_file w]
    if {[dict size $plans]} {
        set extracted [port_arrivals $port_names]
        estimate_parasitics -placement
        set estimate_start [port_arrivals $port_names]
    }
} elseif {[dict size $plans]} {
    # Every planned move must have its verdict from the trial session of the same input.
    set file [open $verdict_file]
    foreach line [split [string trim [read $file]] \n] {
        dict set verdicts [lindex $line 1] $line
    }
    close $file
    dict for {key registers} $plans {
        if {![dict exists $verdicts $key]} { error "eco: no verdict in $verdict_file for the planned move $key" }
    }
}
proc predicted_offsets {estimate} {
    set reference [expr {[dict get $::extracted $::reference_pin] + [dict get $estimate $::reference_pin] \
        - [dict get $::estimate_start $::reference_pin]}]
    set offsets {}
    foreach name $::port_names {
        set arrival [dict get $::extracted $name]
        if {$arrival eq ""} continue
        dict set offsets $name [expr {$arrival + [dict get $estimate $name] - [dict get $::estimate_start $name] - $reference}]
    }
    return $offsets
}

set moved_ports 0
set new_leaves 0
set undone 0
if {$trial_mode && [dict size $plans]} { set offsets [predicted_offsets $estimate_start] }
dict for {key registers} $plans {
    if {!$trial_mode && [lindex [dict get $verdicts $key] 0] eq "undo"} {
        puts "eco: undone, [lindex [dict get $verdicts $key] 2]"
        incr undone
        continue
    }
    lassign $key leaf_name tap_name
    set leaf [$block findInst $leaf_name]
    set tap_net [$block findNet $tap_name]
    set leaf_net [[$leaf findITerm Y] getNet]
    set loads [expr {[llength [$leaf_net getITerms]] - 1}]
    set buffer ""
    if {$loads == [llength $registers]} {
        set input [$leaf findITerm A]
        set leaf_input_net [$input getNet]
        $input disconnect
        $input connect $tap_net
        set action [format "leaf %s with its %d port registers moved to %s" $leaf_name $loads $tap_name]
    } else {
        set xs {}
        set ys {}
        foreach register $registers {
            set box [[[lindex $register 0] getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set buffer [odb::dbInst_create $block [$leaf getMaster] clock_late_$new_leaves]
        set net [odb::dbNet_create $block clock_late_${new_leaves}_net]
        $net setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $tap_net
        [$buffer findITerm Y] connect $net
        foreach register $registers {
            set term [lindex $register 0]
            $term disconnect
            $term connect $net
        }
        set action [format "%d of leaf %s's %d loads on a new buffer %s on %s" [llength $registers] $leaf_name \
            $loads [$buffer getName] $tap_name]
    }

    if {!$trial_mode} {
        puts "eco: $action"
        if {$buffer ne ""} { incr new_leaves }
        set estimates [lindex [dict get $verdicts $key] 2]
        foreach register $registers {
            lassign $register term arrival landing name
            puts [format "eco: port register %s from %.1f to about %.1f ps after the mean (%.1f on the estimate)" \
                $name [expr {$arrival - $register_mean}] $landing [dict get $estimates $name]]
            incr moved_ports
        }
        continue
    }
    estimate_parasitics -placement
    set trial [predicted_offsets [port_arrivals $port_names]]
    set moved {}
    foreach register $registers { dict set moved [lindex $register 3] 1 }
    set harmed {}
    dict for {name offset} $trial {
        if {[dict exists $moved $name]} continue
        if {$offset > 40.0 && $offset > [dict get $offsets $name] + 1.0} {
            lappend harmed [format "%s %.1f to %.1f" $name [dict get $offsets $name] $offset]
        }
    }
    if {[llength $harmed]} {
        if {$buffer eq ""} {
            $input disconnect
            $input connect $leaf_input_net
        } else {
            foreach register $registers {
                set term [lindex $register 0]
                $term disconnect
                $term connect $leaf_net
            }
            [$buffer findITerm A] disconnect
            [$buffer findITerm Y] disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
        set message "$action, would take [llength $harmed] port registers late: [lrange $harmed 0 3]"
        puts "eco: undone, $message"
        puts $verdict_out [list undo $key $message]
        incr undone
        continue
    }
    puts "eco: $action"
    if {$buffer ne ""} { incr new_leaves }
    set estimates {}
    foreach register $registers {
        lassign $register term arrival landing name
        puts [format "eco: port register %s from %.1f to about %.1f ps after the mean (%.1f on the estimate)" \
            $name [expr {$arrival - $register_mean}] $landing [dict get $trial $name]]
        dict set estimates $name [dict get $trial $name]
        incr moved_ports
    }
    puts $verdict_out [list keep $key $estimates]
    set offsets $trial
}
if {$trial_mode} {
    close $verdict_out
    puts "eco: trial of [dict size $plans] planned moves: $moved_ports port registers kept, $undone moves undone"
    exit
}
if {$new_leaves} { global_connect }
puts $report "eco: $late_ports port registers more than 40 ps after the mean, $moved_ports moved, $new_leaves new leaf buffers, $undone moves undone for their load on the tap"

# SLEW, CAPACITANCE, SETUP AND HOLD ON EXTRACTED WIRES
# A net that a repair makes in this session has no wires in the timer, only pin loads. In the final drop's
# first closure run the repair round's new scan-enable nets of 71 to 75 loads routed to 0.40 ns of slew at SS
# against 0.32, and after this round's first run, with a 20% margin, new ones of 71 loads reached 0.36 ns. So
# a scan-enable net of more than 24 loads whose pins pass 80% of the limit is split first, its loads grouped
# by 10 um squares, at most 24 a group, each group behind a BUFx4 at its centre, and repair_design then
# works to a 20% margin.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts $report "eco: $slew_misses slew and $cap_misses capacitance misses on extracted wires"
if {$slew_misses || $cap_misses} {
    set enable_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set split_nets 0
    set split_buffers 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set loads {}
        set slew 0.0
        foreach term [$net getITerms] {
            if {[$term isInputSignal] && [[$term getMTerm] getName] eq "SE"} {
                set name [[$term getInst] getName]/SE
                lappend loads $term
                set slew [expr {max($slew, [get_property [get_pins $name] slew_max_rise], [get_property [get_pins $name] slew_max_fall])}]
            }
        }
        if {[llength $loads] <= 24 || $slew <= 256.0} continue
        set squares {}
        foreach term $loads {
            set box [[$term getInst] getBBox]
            dict lappend squares "[expr {[$box xMin] / 10000}],[expr {[$box yMin] / 10000}]" $term
        }
        dict for {square terms} $squares {
            for {set first 0} {$first < [llength $terms]} {incr first 24} {
                set group [lrange $terms $first [expr {$first + 23}]]
                set x 0
                set y 0
                foreach term $group {
                    set box [[$term getInst] getBBox]
                    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                }
                set buffer [odb::dbInst_create $block $enable_buffer enable_split_$split_buffers]
                set output [odb::dbNet_create $block enable_split_${split_buffers}_net]
                $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
                $buffer setPlacementStatus PLACED
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $output
                foreach term $group {
                    $term disconnect
                    $term connect $output
                }
                incr split_buffers
            }
        }
        incr split_nets
    }
    if {$split_buffers} { global_connect }
    puts $report "eco: $split_nets scan-enable nets split behind $split_buffers buffers"
    repair_design -slew_margin 20 -cap_margin 20
}
if {[sta::worst_slack -corner slow -max] < 0.0 || [sta::worst_slack -corner fast -max] < 0.0} {
    repair_timing -setup -setup_margin 5 -max_passes 4
}
if {[sta::worst_slack -corner slow -min] < 0.0 || [sta::worst_slack -corner fast -min] < 0.0} {
    unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
    repair_timing -hold -hold_margin 10
}

if {[cell_states] eq $cells_before && [net_pins] eq $pins_before} {
    puts $report "eco: nothing misses, the layout is written back unchanged"
} else {
    report_slack $report "extracted wires, edited cells, before the new route"

    # Every signal net beside an edit loses its wires before the route (clear_beside_edits).
    lassign [route_touched $cells_before $pins_before $build/5_6_ports_drc.rpt] moved changed
    puts $report "eco: $moved cells added, moved or resized, $changed nets routed again"
}
close $report

write_db $build/5_6_ports.odb
