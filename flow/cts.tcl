source flow/common.tcl
read_stage 3_3_place
read_constraints func
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers. Their
# clock pins leave the net for the build and are hung on the register tree afterwards, each through a clock
# buffer standing beside its pin.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} { error "[$inst getName] has no clock" }
    lappend macro_clocks [list $inst [$net getName]]
    $pin disconnect
}

# REGISTER TREE
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -balance_levels

# Collects the nets that drive register clock pins below a root net, through the tree's buffers.
proc leaf_nets {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        set drives_sinks 0
        foreach term [$current getITerms] {
            if {![$term isInputSignal] && [[$term getMTerm] getSigType] ne "CLOCK"} continue
            set master [[$term getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                set output [[$term getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            } elseif {[$master isSequential]} {
                set drives_sinks 1
            }
        }
        if {$drives_sinks} { lappend leaves $current }
    }
    return $leaves
}

proc driver_location {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [[$term getInst] getLocation] }
    }
    foreach bterm [$net getBTerms] {
        return [lrange [[lindex [$bterm getBPins] 0] getBBox] 0 1]
    }
    return {0 0}
}

# The leaves are taken before any macro buffer joins the tree, so no macro hangs behind another.
set leaves {}
foreach entry $macro_clocks {
    set root_name [lindex $entry 1]
    if {![dict exists $leaves $root_name]} {
        dict set leaves $root_name [leaf_nets [$block findNet $root_name]]
    }
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach entry $macro_clocks {
    lassign $entry inst root_name
    set root [$block findNet $root_name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best $root
    set best_distance 1e18
    foreach net [dict get $leaves $root_name] {
        lassign [driver_location $net] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }
    set name [string map {.u_macro .clock_buffer} [$inst getName]]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block "${name}_out"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $output
    $pin connect $output
    # Beside the pin, on the channel side of the macro, legalised below.
    set offset [expr {[string match *MY* [$inst getOrient]] || [$inst getOrient] eq "R180" ? 1500 : -1500}]
    $buffer setLocation [expr {$pin_x + $offset}] $pin_y
    $buffer setPlacementStatus PLACED
    puts "cts: [$inst getName] hangs on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}
detailed_placement
estimate_parasitics -placement

# PROPAGATED CLOCKS AND PORT BUDGETS
set ::clock_tree_built 1
read_constraints func

# MACRO CLOCK ALIGNMENT
# A leaf of the register tree clocks a macro one buffer after the registers. Each macro buffer moves up the
# tree to the level whose arrival, plus the buffer's own delay, lands nearest the registers' mean.
proc rise_arrival {pin} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    return [sta::time_sta_ui [dict get $times clk slow]]
}

proc tree_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} { return $term }
    }
    return ""
}

set register_mean [mean_clock_arrival clk slow]
foreach entry $macro_clocks {
    set inst [lindex $entry 0]
    set buffer [$block findInst [string map {.u_macro .clock_buffer} [$inst getName]]]
    set input [$buffer findITerm A]
    set net [$input getNet]
    set driver [tree_driver $net]
    if {$driver eq ""} continue
    set macro_arrival [rise_arrival [$inst getName]/clk]
    set own_delay [expr {$macro_arrival - [rise_arrival [[$driver getInst] getName]/Y]}]
    set best $net
    set best_error [expr {abs($macro_arrival - $register_mean)}]
    while {$driver ne ""} {
        set parent [[[$driver getInst] findITerm A] getNet]
        set parent_driver [tree_driver $parent]
        if {$parent_driver eq ""} break
        set estimate [expr {[rise_arrival [[$parent_driver getInst] getName]/Y] + $own_delay}]
        if {abs($estimate - $register_mean) < $best_error} {
            set best $parent
            set best_error [expr {abs($estimate - $register_mean)}]
        }
        set driver $parent_driver
    }
    if {$best ne $net} {
        $input disconnect
        $input connect $best
    }
    puts [format "cts: %s clocked from %s, %.1f ps from the register mean before the move" \
        [$inst getName] [$best getName] [expr {$macro_arrival - $register_mean}]]
}
estimate_parasitics -placement
foreach entry $macro_clocks {
    set name [[lindex $entry 0] getName]
    puts [format "cts: %s clock arrives %.1f ps after the register mean" $name [expr {[rise_arrival $name/clk] - $register_mean}]]
}

# AXI ROOT DELAY
# axi_clk reaches fewer registers over a shorter tree, so its root is delayed by buffers until its mean
# insertion is within 30 ps of clk's at the slow corner.
proc insertion_gap {} {
    return [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
}
set gap [insertion_gap]
set delays 0
while {$gap > 15.0 && $delays < 40} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets axi_clk] -buffer_name axi_clock_delay_[incr delays]
    detailed_placement
    estimate_parasitics -placement
    set gap [insertion_gap]
}
puts [format "cts: axi_clk root delayed by %d buffers, insertion gap %.1f ps at the slow corner" $delays $gap]
read_constraints func

# REPAIR AFTER THE TREE
# scan_en is left free here, so the shift paths get hold repair too. Its own transitions go untimed in this
# session only, because both sign-off modes hold it constant and its input delay would draw hold buffers
# onto every scan enable pin.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 10
# The platform bars every *xp* cell, the hold buffers (HB) among them. They are freed for hold repair,
# which then needs far fewer cells.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build/4_cts.odb

# REPORT
read_constraints func
set report [open $build/4_cts.txt w]
foreach corner {slow fast} {
    puts $report [format "%s setup wns %.1f tns %.1f hold wns %.1f" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min]]
    puts $report [format "%s mean insertion clk %.1f axi_clk %.1f ps" $corner \
        [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner]]
}
close $report
report_clock_skew > $build/4_cts_skew.txt
