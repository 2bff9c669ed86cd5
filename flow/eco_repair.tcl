source flow/common.tcl
source flow/eco_common.tcl
read_stage 5_3_clock
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]
# The routed ECO runs alone on the machine, at a thread count of its own, as detailed routing does.
set_thread_count 12

# EXTRACTED WIRES
# The wires of the clock round (flow/eco_clock.tcl) are extracted in a session of their own, once for each corner.
foreach corner {slow fast} { read_spef -corner $corner $build/5_4_clock.spef }
set report [open $build/5_4_repair.txt w]
report_slack $report "extracted, after the clock round"

set cells_before [cell_states]
set pins_before [net_pins]
global_route -start_incremental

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
sta::worst_slack_cmd max
set register_mean [mean_clock_arrival clk slow]
set late_ports 0
set moved_ports 0
foreach name [port_register_pins] {
    set arrival [clock_arrival_at $name]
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
    set landing [clock_arrival_at [$driver getName]/A]
    if {$landing eq "" || abs($landing - $register_mean) >= $arrival - $register_mean} continue
    # The register takes the slew at the buffer's input. On the base's layout of the RTL with the lookup rule
    # two registers moved to a split buffer's input net, 80 um from its driver, read 75.1 ps of clock slew at TT
    # in sign-off (60 allowed), 80.8 ps at SS on the last extraction. A register stays where the buffer's input
    # reads more than 50 ps at its worst corner, and the port round then handles it. On that layout's clock
    # round extraction both registers stay (91.8 ps at the buffer's input).
    set input_slew [get_property [get_pins [$driver getName]/A] slew_max]
    if {$input_slew > 50.0} {
        puts [format "eco: port register %s %.1f ps after the mean, left behind %s, whose input reads %.1f ps of slew" \
            $name [expr {$arrival - $register_mean}] [$driver getName] $input_slew]
        continue
    }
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
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -max_passes 4
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 5

report_slack $report "extracted wires, repaired cells, before the new route"
lassign [route_touched $cells_before $pins_before $build/5_4_repair_drc.rpt] moved changed
puts $report "eco: $moved cells added, moved or resized, $changed nets routed again"
close $report

write_db $build/5_4_repair.odb
