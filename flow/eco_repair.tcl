source flow/common.tcl
read_stage 5_2_route
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]
# The routed ECO runs alone on the machine, at a thread count of its own, as detailed routing does.
set_thread_count 12

# EXTRACTED WIRES
# The routed wires' parasitics come from the extraction session (flow/extract.tcl), once for each corner.
foreach corner {slow fast} { read_spef -corner $corner $build/5_3_route.spef }
set report [open $build/5_3_repair.txt w]
proc report_slack {report when} {
    foreach corner {slow fast} {
        puts $report [format "%s setup wns %.1f tns %.1f hold wns %.1f (%s)" $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] $when]
    }
    flush $report
}
report_slack $report "extracted, before the ECO"

# Master, place and orientation of every cell, and the pins of every net, to find what the repair touched.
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

set cells_before [cell_states]
set pins_before [net_pins]

# PORT REGISTERS ON THE ROUTED TREE
# A few long clock nets route at up to 2.4 times their estimated capacitance (8 of 1,689 in the closure run), so
# a port register that met the tree's 35 ps can land past sign-off's 52.1 ps once routed. A port register of
# clk more than 40 ps after the mean whose leaf is driven by a padding or split buffer moves to that buffer's
# input net, where the extracted arrival at the buffer's input tells where it will land; the router then
# draws both nets again.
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
proc clk_arrival {pin} {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    if {![dict exists $times clk slow]} { return "" }
    return [sta::time_sta_ui [dict get $times clk slow]]
}
sta::worst_slack_cmd max
set register_mean [mean_clock_arrival clk slow]
set late_ports 0
set moved_ports 0
foreach name [port_register_pins] {
    set arrival [clk_arrival $name]
    if {$arrival eq "" || $arrival - $register_mean <= 40.0} continue
    incr late_ports
    set term [sta::sta_to_db_pin [get_pins $name]]
    set driver ""
    foreach other [[$term getNet] getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![regexp {^clock_(pad|split)_} [$driver getName]]} {
        puts [format "eco: port register %s %.1f ps after the mean, not behind a padding or split buffer" $name [expr {$arrival - $register_mean}]]
        continue
    }
    set input [$driver findITerm A]
    set landing [clk_arrival [$driver getName]/A]
    if {$landing eq "" || abs($landing - $register_mean) >= $arrival - $register_mean} continue
    set parent [$input getNet]
    $term disconnect
    $term connect $parent
    incr moved_ports
    puts [format "eco: port register %s from %.1f to about %.1f ps after the mean, on %s" $name \
        [expr {$arrival - $register_mean}] [expr {$landing - $register_mean}] [$parent getName]]
}
puts "eco: $late_ports port registers more than 40 ps after the mean, $moved_ports moved"

# REPAIR ON EXTRACTED WIRES
# Slew and capacitance first, then setup, then hold, whose buffers must not be undone by the setup repair.
# scan_en stays free, as in the earlier stages, so the shift paths keep their hold repair. On the closure
# run's routed base this found 23 slew misses and 86 hold misses (scan-in pins), which routing had opened on
# paths that met their margins at global route.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -max_passes 4
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 5

# Only new and resized cells are legalised, so that routed neighbours stay where they are.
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

# Every net with a new, moved or resized pin loses its wires, so the router draws it again.
set pins_after [net_pins]
set cells_after [cell_states]
set moved {}
dict for {name state} $cells_after {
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
puts $report "eco: [dict size $moved] cells added, moved or resized, $changed nets routed again"
report_slack $report "extracted wires, repaired cells, before the new route"
close $report

# The guides restored from a routed database leave some resources counted twice, so a few overflows are
# let through to the detailed router, which works on the real wires.
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_3_repair_congestion.rpt
detailed_route -output_drc $build/5_3_repair_drc.rpt -verbose 1

write_db $build/5_3_repair.odb
