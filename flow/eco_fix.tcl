source flow/common.tcl
source flow/eco_common.tcl
read_stage 5_7_eco
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]
# The routed ECO runs alone on the machine, at a thread count of its own, as detailed routing does.
set_thread_count 12

# LAST ROUTED ROUND
# Repairs what still misses on the port round's swapped layout and its extracted wires (5_7_eco.spef), and
# writes a layout where nothing misses back unchanged. The SDC comes after the wires, since its port budgets
# count from the register nearest the mean arrival when it is read.
foreach corner {slow fast} { read_spef -corner $corner $build/5_7_eco.spef }
set ::clock_tree_built 1
read_constraints func
set report [open $build/5_8_fix.txt w]
report_slack $report "extracted, after the port round's swaps"
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set cells_before [cell_states]
set pins_before [net_pins]
global_route -start_incremental

# SETUP BY CELL SIZE
# repair_timing stopped here in every form tried: with the routed guides taken in, on a net whose restored
# guide reached 1 of its 5 pins (RSZ-0074), and without them in a pin swap (signal 11). So each gate of the
# worst path at SS, in turn, takes the size of its family and threshold voltage that helps that path most,
# and the nets keep their extracted wires. Pin names are read before any change, since a resized cell
# gets new pin objects.
proc worst_path_gates {} {
    set path [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1] 0]
    set end [get_full_name [$path pin]]
    set names {}
    foreach pin [lreverse [[$path path] pins]] { lappend names [get_full_name $pin] }
    # The clock network stays as it is: the data path starts after the launching register's clock pin.
    set first 0
    for {set index 0} {$index < [llength $names]} {incr index} {
        if {[regexp {/CLK$} [lindex $names $index]]} { set first [expr {$index + 1}] }
    }
    set gates {}
    foreach name [lrange $names $first end] {
        if {[string first / $name] >= 0} { lappend gates [file dirname $name] }
    }
    return [list $end [lsort -unique $gates]]
}

# The worst endpoint can be an output port as well as a register pin.
proc endpoint_slack {name} {
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} { set endpoint [get_ports $name] }
    return [get_property $endpoint slack_max]
}

# A delay cell that hold repair put on a net shared with the worst path can take a shorter one of its threshold
# voltage (HB1xp67 to HB4xp67). In the base's port round a HB4xp67 in front of a scan link's SI pin also fed
# the lookup0_resp_hit output, 111 ps at SS. No candidate of any gate may lower the worst hold slack at
# either corner.
proc worst_hold {} {
    return [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
}

proc size_worst_path {report} {
    lassign [worst_path_gates] end gates
    set worst [sta::worst_slack -corner slow -max]
    set changed 0
    foreach gate $gates {
        set inst [sta::sta_to_db_inst [get_cells $gate]]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isSequential] || [string match ICG* $master]} continue
        if {![regexp {^(.*?)x[0-9p]+(f?)_ASAP7_75t_(L|R|SL)$} $master -> family fast vt]} continue
        set best $master
        set best_slack [endpoint_slack $end]
        set hold [worst_hold]
        set candidates {}
        if {[regexp {^HB[1-4]$} $family]} {
            foreach size {1 2 3 4} {
                if {"HB${size}xp67_ASAP7_75t_$vt" ne $master} { lappend candidates HB${size}xp67_ASAP7_75t_$vt }
            }
        }
        foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
            set other [get_name $cell]
            if {$other ne $master && [regexp "^${family}x\[0-9\]+${fast}_ASAP7_75t_$vt\$" $other]} { lappend candidates $other }
        }
        foreach other [lsort -unique $candidates] {
            replace_cell [get_cells $gate] $other
            set slack [endpoint_slack $end]
            if {$slack > $best_slack + 0.5 && [worst_hold] >= $hold - 0.5} {
                set best $other
                set best_slack $slack
            }
        }
        replace_cell [get_cells $gate] $best
        if {$best ne $master && [sta::worst_slack -corner slow -max] < $worst - 0.5} {
            replace_cell [get_cells $gate] $master
            set best $master
        }
        if {$best ne $master} {
            puts $report [format "eco: %s %s to %s, %s at %.1f ps" $gate $master $best $end $best_slack]
            incr changed
        }
    }
    return $changed
}

set resized 0
set worst [sta::worst_slack -corner slow -max]
if {$worst < 0.0} {
    for {set pass 1} {$pass <= 8 && $worst < 10.0} {incr pass} {
        set count [size_worst_path $report]
        set now [sta::worst_slack -corner slow -max]
        incr resized $count
        if {!$count || $now <= $worst} break
        set worst $now
    }
}
puts $report [format "eco: %d gates resized on the worst paths at SS, worst setup %.1f ps" $resized [sta::worst_slack -corner slow -max]]

# HOLD BY DELAY CELLS
# In the port round repair_timing -hold left the lookup inputs into the moved port registers short at FF,
# and insert_buffer stopped with signal 11. So where hold misses at either corner, every register pin within
# 5 ps of a miss gets a delay cell of its own in front of it, connected with OpenDB, since the new route moves
# hold by a few ps. Each pass takes the next larger cell where hold is still under the 10 ps margin and setup
# at SS stays over 20 ps, and the next smaller one where setup has fallen under that.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set fixes {}
if {[sta::worst_slack -corner slow -min] < 0.0 || [sta::worst_slack -corner fast -min] < 0.0} {
    foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 5.0] {
        set name [get_full_name [$path pin]]
        if {[regexp {/(D|SI)$} $name]} { dict set fixes $name 0 }
    }
}
set count 0
dict for {name size} $fixes {
    set term [sta::sta_to_db_pin [get_pins $name]]
    set box [[$term getInst] getBBox]
    set net [$term getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_cells $size]] hold_fix_$count]
    set output [odb::dbNet_create $block hold_fix_${count}_net]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    $term disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    $term connect $output
    dict set fixes $name [list $size hold_fix_$count]
    incr count
}
for {set pass 1} {$pass <= 4 && $count} {incr pass} {
    set changes 0
    dict for {name entry} $fixes {
        lassign $entry size cell
        set hold [get_property [get_pins $name] slack_min]
        set setup [get_property [get_pins $name] slack_max]
        if {$setup < 20.0 && $size > 0} {
            incr size -1
        } elseif {$hold < 10.0 && $setup > 20.0 && $size < [llength $delay_cells] - 1} {
            incr size
        } else {
            continue
        }
        replace_cell [get_cells $cell] [lindex $delay_cells $size]
        dict set fixes $name [list $size $cell]
        incr changes
    }
    if {!$changes} break
}
if {$count} { global_connect }
dict for {name entry} $fixes {
    lassign $entry size cell
    puts $report [format "eco: %s behind %s %s, hold %.1f ps, setup %.1f ps" $name $cell [lindex $delay_cells $size] \
        [get_property [get_pins $name] slack_min] [get_property [get_pins $name] slack_max]]
}
puts $report [format "eco: %d delay cells in front of short register pins, hold %.1f ps at SS and %.1f ps at FF" \
    $count [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]

# SLEW BEHIND DELAY CELLS
# Hold repair in the port round puts a delay cell beside the driver of a short path, and the long wire to the
# register then hangs on the delay cell's weak output. On the base's port round for the RTL of allocation step 3
# with its lookup rule, two HB4xp67 stood 60 to 70 um from the register pins they alone fed, whose slew read 339
# and 348 ps at SS against sign-off's 320, while hold on those paths read 123 and 132 ps at FF. A delay cell
# that feeds one register or gate pin 20 um or more away, whose output or load reads over 300 ps at SS, is
# replaced by one of its master beside that load, so that the long wire hangs on the stronger driver in front
# of it. The shorter output net takes a few tens of ps off the cell's delay, so a load whose hold reads 40 ps or
# less at either corner keeps its cell where it is and is listed.
set slew_moves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^HB[1-4]xp67_} [$master getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} continue
    set loads {}
    foreach term [$output getITerms] {
        if {[$term isInputSignal]} { lappend loads $term }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set load_pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    set own_pin [get_pins [$inst getName]/Y]
    set slew 0.0
    foreach pin [list $own_pin $load_pin] {
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$slew <= 300.0} continue
    set here [$inst getBBox]
    set there [[$load getInst] getBBox]
    set distance [expr {(abs([$here xMin] - [$there xMin]) + abs([$here yMin] - [$there yMin])) / 1000.0}]
    set hold [get_property $load_pin slack_min]
    if {$distance < 20.0 || $hold <= 40.0} {
        puts $report [format "eco: %s %s feeds %s at %.1f ps of slew, %.1f um away, hold %.1f ps: left in place" \
            [$inst getName] [$master getName] [get_full_name $load_pin] $slew $distance $hold]
        continue
    }
    lappend slew_moves [list $inst $load $input $output $slew $distance $hold]
}
set count_slew 0
foreach move $slew_moves {
    lassign $move inst load input output slew distance hold
    set master [$inst getMaster]
    set old [$inst getName]
    set load_name [get_full_name [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    set box [[$load getInst] getBBox]
    set cell [odb::dbInst_create $block $master slew_fix_$count_slew]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input
    [$cell findITerm Y] connect $output
    puts $report [format "eco: %s %s before %s (%.1f ps of slew at SS, %.1f um away, hold %.1f ps) replaced by slew_fix_%d beside it" \
        $old [$master getName] $load_name $slew $distance $hold $count_slew]
    incr count_slew
}
if {$count_slew} { global_connect }
puts $report [format "eco: %d delay cells moved beside their loads for slew" $count_slew]

# SCAN-ENABLE NETS NEAR THE LIMIT
# The port round splits scan-enable nets by the rule below only where some pin misses slew or capacitance, and
# its repair_design can then put a new driver on a whole scan-enable net whose wires its timer does not have. In
# the base's port round on the RTL of allocation step 3 with its lookup rule, wire16258 (BUFx24) came so in front
# of 88 scan-enable pins, which read 309.6 ps after the port round's route and 329.8 ps at FF after the last
# round's route of every net (320 allowed). So this round too splits every scan-enable net of more than 24 loads
# whose pins pass 80% of the limit at either corner, by the port round's rule: loads grouped by 10 um squares, at
# most 24 a group, each group behind a BUFx4 at its centre. No repair_design follows, so no new net goes unsplit.
set enable_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set enable_plans {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads {}
    set slew 0.0
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] eq "SE"} {
            set pin [get_pins [[$term getInst] getName]/SE]
            lappend loads $term
            set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    if {[llength $loads] <= 24 || $slew <= 256.0} continue
    lappend enable_plans [list $net $loads $slew]
}
set enable_buffers 0
foreach plan $enable_plans {
    lassign $plan net loads slew
    set squares {}
    foreach term $loads {
        set box [[$term getInst] getBBox]
        dict lappend squares "[expr {[$box xMin] / 10000}],[expr {[$box yMin] / 10000}]" $term
    }
    set groups 0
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
            set buffer [odb::dbInst_create $block $enable_buffer enable_last_$enable_buffers]
            set output [odb::dbNet_create $block enable_last_${enable_buffers}_net]
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            foreach term $group {
                $term disconnect
                $term connect $output
            }
            incr enable_buffers
            incr groups
        }
    }
    puts $report [format "eco: scan-enable net %s, %d loads at %.1f ps of slew, split behind %d buffers" \
        [$net getName] [llength $loads] $slew $groups]
}
if {$enable_buffers} { global_connect }
puts $report "eco: [llength $enable_plans] scan-enable nets split behind $enable_buffers buffers"

if {[cell_states] eq $cells_before && [net_pins] eq $pins_before} {
    puts $report "eco: nothing misses, the layout is written back unchanged"
} else {
    report_slack $report "extracted wires, edited cells, before the new route"
    lassign [route_touched $cells_before $pins_before $build/5_8_fix_drc.rpt] moved changed
    puts $report "eco: $moved cells added, moved or resized, $changed nets routed again"
}
close $report

write_db $build/5_8_fix.odb
