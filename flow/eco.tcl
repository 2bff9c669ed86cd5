source flow/common.tcl
read_stage 5_2_route
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]

# EXTRACTED WIRES
# The technology LEF gives the cuts no resistance, so they take the platform's estimates (setRC.tcl) first.
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
# One extraction serves both corners. Extracted straight into a session of two corners, the wires reached the
# timer at one of them only, so they are written and read back once for each.
define_process_corner -ext_model_index 0 X
proc extract_wires {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/5_3_eco.spef
    foreach corner {slow fast} { read_spef -corner $corner $::build/5_3_eco.spef }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}
extract_wires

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

# CLOCK GATES WITH LATE ENABLES
# A clock gate's enable is timed against the gate's own clock, which the tree delivers a level or more ahead
# of the registers. Resizing cannot help an enable that comes straight from a port's ready input, so a gate
# whose enable misses setup gets a clock buffer in front of its clock pin, which delays its registers by
# the same step.
set delayed 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set enable [get_pins -quiet $name/ENA]
    if {$enable eq "" || [get_property $enable slack_max] >= 0.0} continue
    puts [format "eco: %s enable slack %.1f ps, one clock buffer added ahead of it" $name \
        [get_property $enable slack_max]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/CLK] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_gate_delay_[incr delayed] -net_name clock_gate_delay_net
}
foreach net [$block getNets] {
    if {[string match clock_gate_delay_net* [$net getName]]} { $net setSigType CLOCK }
}
if {$delayed} { extract_wires }

# REPAIR ON EXTRACTED WIRES
# scan_en stays free, as in the earlier stages, so the shift paths keep their hold repair.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 2 -max_passes 4
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 4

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
# The guides restored from a routed database leave some resources counted twice, so a few overflows are
# let through to the detailed router, which works on the real wires.
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_3_eco_congestion.rpt
detailed_route -output_drc $build/5_3_eco_drc.rpt -verbose 1

write_db $build/5_3_eco.odb

# REPORT
# Slack on the extracted wires before the new route, and the router's markers after it.
set report [open $build/5_3_eco.txt w]
foreach corner {slow fast} {
    puts $report [format "%s setup wns %.1f tns %.1f hold wns %.1f (extracted, before the new route)" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min]]
}
close $report
