source flow/common.tcl
read_stage 3_3_place
read_constraints func
set_routing_layers -signal M2-M7 -clock M5-M7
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
# With the builder's defaults a trunk wire of 62 fF stayed unbuffered, its leaves came 210 ps late, and the
# register arrivals spread from 331 to 555 ps. Buffers every 40 um, clock-net repair and leaf clusters of 12
# within 30 um brought the spread to 338 to 479 ps and halved the setup TNS before repair.
# Gate levels are balanced, so a gated branch does not start a level ahead of the free ones.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -sink_clustering_size 12 \
    -sink_clustering_max_diameter 30 -distance_between_buffers 40 -repair_clock_nets -balance_levels

# LONG LEAVES
# The builder sizes a gated net's tree by its sink count, so a gate with 50 registers along an edge got four
# leaves of 110 um each, and 426 clock pins came out over the 60 ps slew limit once routed. Every leaf net
# wider than 40 um is split into squares of 20 um, each behind a buffer at its centre, so that all the
# net's sinks keep the same number of levels. The builder's dummy loads stay on the original net.
set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks {}
    set leaf 1
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] || [string match clkload* [[$term getInst] getName]]} continue
        set master [[$term getInst] getMaster]
        if {[$master isSequential] || [string match ICG* [$master getName]]} {
            lappend sinks $term
        } else {
            set leaf 0
        }
    }
    if {!$leaf || [llength $sinks] < 4} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < [ord::microns_to_dbu 40.0]} continue
    set squares {}
    set size [ord::microns_to_dbu 20.0]
    foreach term $sinks {
        lassign [$term getAvgXY] found x y
        dict lappend squares [list [expr {$x / $size}] [expr {$y / $size}]] $term
    }
    incr split_nets
    set leaf_driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set leaf_driver [$term getInst] }
    }
    set on_parent [expr {[info exists ::env(FLOW_TREE_SPLIT)] && $::env(FLOW_TREE_SPLIT) eq "parent" &&
        $leaf_driver ne "" && [string match BUF* [[$leaf_driver getMaster] getName]]}]
    foreach terms [dict values $squares] {
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach term $terms {
            lappend pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
            lassign [$term getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set centre [list [ord::dbu_to_microns [expr {$sum_x / [llength $terms]}]] \
            [ord::dbu_to_microns [expr {$sum_y / [llength $terms]}]]]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location $centre \
            -buffer_name clock_split_[incr split_buffers] -net_name clock_split_net
        if {$on_parent} {
            foreach term [[[lindex $terms 0] getNet] getITerms] {
                if {[$term isOutputSignal]} { set split_input [[$term getInst] findITerm A] }
            }
            $split_input disconnect
            $split_input connect [[$leaf_driver findITerm A] getNet]
        }
    }

    # With FLOW_TREE_SPLIT=parent the squares' buffers hang on the leaf buffer's input net, so the split adds no
    # level, and the leaf buffer goes with its dummy loads once it drives no register.
    if {$on_parent} {
        set loads {}
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} { lappend loads [$term getInst] }
        }
        if {[llength [lsearch -all -inline -not -glob [lmap inst $loads {$inst getName}] clkload*]] == 0} {
            foreach inst $loads { odb::dbInst_destroy $inst }
            odb::dbInst_destroy $leaf_driver
            odb::dbNet_destroy $net
        }
    }
}
foreach net [$block getNets] {
    if {[string match clock_split_net* [$net getName]]} { $net setSigType CLOCK }
}
puts "cts: $split_nets long leaf nets split by $split_buffers buffers"

# LONG TREE WIRES
# A split leaves the leaf driver where the builder put it, with its squares' buffers on one unbuffered wire:
# in a trial with fractional-drive cells, clkbuf_3_6__f_u_stream_table.direct_clk reached split buffers 113 um
# away, 26.4 fF estimated here and 72.7 fF at global route. Some of the builder's own nets are as long: on the
# released final drop, clkbuf_4_1__f_clk_regs (107 um across its loads) had 35.5 ps of wire delay estimated and
# 82.0 ps extracted. FLOW_TREE_REPEAT=<um> buffers every clock net longer than that once the leaves are split,
# ahead of the padding, which then balances the new delay.
if {[info exists ::env(FLOW_TREE_REPEAT)] && $::env(FLOW_TREE_REPEAT) ne ""} {
    repair_clock_nets -max_wire_length $::env(FLOW_TREE_REPEAT)
}

# LEAF PADDING
# The builder left register arrivals from 357 to 494 ps at the slow corner, with a fifth of the leaves 60 ps or
# more ahead of the latest. A leaf whose mean arrival is more than 50 ps ahead of the latest leaves (the 98th
# percentile) gets a buffer like its driver at its root, one a round, so the spread closes from below.
# Mean arrival of the registers on each leaf net, and their clock pins.
proc leaf_means {} {
    lassign [::clock_arrival::measure clk] name pins corner_means
    set times {}
    dict for {pin corners} $pins {
        set inst [sta::sta_to_db_inst [get_cells [file dirname [get_full_name $pin]]]]
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        dict lappend times [$net getName] [sta::time_sta_ui [dict get $corners slow]]
        dict lappend ::leaf_pins [$net getName] $pin
    }
    set means {}
    dict for {net values} $times {
        dict set means $net [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return ""
}

set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
# GATE DELAYS
# The builder hangs the clock gates of clk on a short tree of their own, so a gated branch can reach its
# registers 50 to 100 ps before the free ones, and the padding below then delays each of its leaves. With
# FLOW_TREE_GATES=delay the delay goes in front of the gate instead: each round, every gate whose registers
# arrive more than 15 ps before the free registers' mean gets one more small buffer ahead of its clock pin.
proc clock_source {inst} {
    foreach pin {A CLK} {
        set term [$inst findITerm $pin]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} { return [$term getNet] }
    }
    return ""
}

# Register-weighted mean arrival of each gate's branch, and of the free leaves.
proc gate_branches {} {
    set ::leaf_pins {}
    set means [leaf_means]
    set sums {}
    dict for {name mean} $means {
        set net [[ord::get_db_block] findNet $name]
        set gate free
        for {set level 0} {$level < 40} {incr level} {
            set driver [net_driver $net]
            if {$driver eq ""} break
            if {[string match ICG* [[$driver getMaster] getName]]} { set gate [$driver getName]; break }
            set net [clock_source $driver]
            if {$net eq ""} break
        }
        set count [llength [dict get $::leaf_pins $name]]
        if {![dict exists $sums $gate]} { dict set sums $gate {0.0 0} }
        lassign [dict get $sums $gate] total registers
        dict set sums $gate [list [expr {$total + $mean * $count}] [expr {$registers + $count}]]
    }
    set branches {}
    dict for {gate sum} $sums {
        lassign $sum total registers
        dict set branches $gate [expr {$total / $registers}]
    }
    return $branches
}

if {[info exists ::env(FLOW_TREE_GATES)] && $::env(FLOW_TREE_GATES) eq "delay"} {
    set gate_buffers 0
    for {set round 1} {$round <= 8} {incr round} {
        set branches [gate_branches]
        if {![dict exists $branches free]} { error "cts: no free register leaves of clk found" }
        set target [dict get $branches free]
        set early {}
        dict for {gate branch} $branches {
            if {$gate ne "free" && $branch < $target - 15.0} { lappend early $gate }
        }
        puts [format "cts: gate round %d, %d gates more than 15 ps before the free mean of %.1f ps" $round [llength $early] $target]
        if {![llength $early]} break
        foreach gate $early {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $gate/CLK] \
                -buffer_name clock_gate_delay_[incr gate_buffers] -net_name clock_gate_delay_net
        }
        foreach net [$block getNets] {
            if {[string match clock_gate_delay_net* [$net getName]]} { $net setSigType CLOCK }
        }
        detailed_placement
        estimate_parasitics -placement
    }
    puts "cts: $gate_buffers gate delay buffers"
}

# FLOW_TREE_SPREAD narrows the 50 ps, which costs little once the padding sits ahead of the leaf drivers.
set spread 50.0
if {[info exists ::env(FLOW_TREE_SPREAD)] && $::env(FLOW_TREE_SPREAD) ne ""} { set spread $::env(FLOW_TREE_SPREAD) }
set padding_buffers 0
for {set round 1} {$round <= 8} {incr round} {
    set ::leaf_pins {}
    set means [leaf_means]
    set sorted [lsort -real [dict values $means]]
    set latest [lindex $sorted [expr {int(0.98 * ([llength $sorted] - 1))}]]
    set early {}
    dict for {name mean} $means {
        if {$mean < $latest - $spread} { lappend early $name }
    }
    puts [format "cts: padding round %d, %d of %d leaves more than %.0f ps ahead of %.1f ps" $round [llength $early] \
        [dict size $means] $spread $latest]
    if {![llength $early]} break
    # Only the registers move behind the new buffer. A leaf net can also drive the next level of the tree,
    # which must not be delayed with them.
    # With FLOW_TREE_PAD=input a leaf that drives only registers is delayed by a small buffer ahead of its
    # driver, which costs less than a copy of the driver at its root.
    foreach name $early {
        set net [$block findNet $name]
        set driver [net_driver $net]
        set master [expr {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] ? [[$driver getMaster] getName] : "BUFx4_ASAP7_75t_L"}]
        set ahead [expr {[info exists ::env(FLOW_TREE_PAD)] && $::env(FLOW_TREE_PAD) eq "input" && [string match BUF* $master]}]
        foreach term [$net getITerms] {
            if {[$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} { set ahead 0 }
        }
        if {$ahead} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$driver getName]/A] \
                -buffer_name clock_pad_[incr padding_buffers] -net_name clock_pad_net
        } else {
            insert_buffer -buffer_cell $master -load_pins [dict get $::leaf_pins $name] \
                -buffer_name clock_pad_[incr padding_buffers] -net_name clock_pad_net
        }
    }
    foreach net [$block getNets] {
        if {[string match clock_pad_net* [$net getName]]} { $net setSigType CLOCK }
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "cts: $padding_buffers padding buffers"
unset ::clock_tree_built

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
# A leaf of the register tree clocks a macro one buffer and a wire after the registers. A macro buffer that
# lands more than 15 ps after the registers' mean moves up the tree one level a round, and ends on the level
# that came nearest the mean without being late.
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
# An arrival that is early, or late by at most 15 ps, can be padded up to the mean, so it beats any later one.
proc closer {late other} {
    if {($late <= 15.0) != ($other <= 15.0)} { return [expr {$late <= 15.0}] }
    if {$late <= 15.0} { return [expr {$late > $other}] }
    return [expr {$late < $other}]
}

proc macro_input {name} {
    return [[[ord::get_db_block] findInst [string map {.u_macro .clock_buffer} $name]] findITerm A]
}

set best {}
set moving {}
foreach entry $macro_clocks {
    set name [[lindex $entry 0] getName]
    dict set best $name [list [[macro_input $name] getNet] [expr {[rise_arrival $name/clk] - $register_mean}]]
    lappend moving $name
}
for {set round 1} {$round <= 4 && [llength $moving]} {incr round} {
    set moved {}
    foreach name $moving {
        set input [macro_input $name]
        set late [expr {[rise_arrival $name/clk] - $register_mean}]
        set driver [tree_driver [$input getNet]]
        if {$late <= 15.0 || $driver eq ""} continue
        set parent [[[$driver getInst] findITerm A] getNet]
        if {[tree_driver $parent] eq ""} continue
        $input disconnect
        $input connect $parent
        lappend moved $name
    }
    estimate_parasitics -placement
    set moving {}
    foreach name $moved {
        set late [expr {[rise_arrival $name/clk] - $register_mean}]
        if {[closer $late [lindex [dict get $best $name] 1]]} {
            dict set best $name [list [[macro_input $name] getNet] $late]
        }
        if {$late > 15.0} { lappend moving $name }
    }
}
dict for {name choice} $best {
    set input [macro_input $name]
    if {[$input getNet] ne [lindex $choice 0]} {
        $input disconnect
        $input connect [lindex $choice 0]
    }
}
estimate_parasitics -placement

# A level can be a long step, so a macro left early gets delay buffers after its own clock buffer, one a
# round, until it is within 15 ps of the mean.
set padding 0
for {set round 1} {$round <= 8} {incr round} {
    set early {}
    foreach entry $macro_clocks {
        set name [[lindex $entry 0] getName]
        if {[rise_arrival $name/clk] - $register_mean < -15.0} { lappend early $name }
    }
    if {![llength $early]} break
    foreach name $early {
        set net [[[$block findInst $name] findITerm clk] getNet]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
            -buffer_name [string map {.u_macro .clock_delay} $name]_[incr padding]
    }
    detailed_placement
    estimate_parasitics -placement
}
foreach entry $macro_clocks {
    set name [[lindex $entry 0] getName]
    puts [format "cts: %s clock arrives %.1f ps after the register mean" $name [expr {[rise_arrival $name/clk] - $register_mean}]]
}

# SRAM CLOCK BALANCE
# The SRAM models hold their inputs 50 ps past the clock at both corners, so a macro clocked near the
# registers' mean needs hold buffers on many of its input pins at FF. With FLOW_TREE_SRAM=balance a macro
# whose input pins miss hold moves up the tree one level a round, as long as its input pins keep 30 ps of setup
# slack at SS. Its output paths gain from the earlier clock. A move that leaves less than that is taken back.
proc macro_slacks {name} {
    set setup 1e9
    set hold 1e9
    foreach term [[[ord::get_db_block] findInst $name] getITerms] {
        if {![$term isInputSignal] || [[$term getMTerm] getName] eq "clk" || [$term getNet] eq "NULL"} continue
        set pin [get_pins $name/[[$term getMTerm] getName]]
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    return [list $setup $hold]
}

if {[info exists ::env(FLOW_TREE_SRAM)] && $::env(FLOW_TREE_SRAM) eq "balance"} {
    set ::clock_tree_built 1
    read_constraints func
    estimate_parasitics -placement
    set moved_macros 0
    for {set round 1} {$round <= 4} {incr round} {
        set moved {}
        foreach entry $macro_clocks {
            set name [[lindex $entry 0] getName]
            lassign [macro_slacks $name] setup hold
            if {$hold >= 0.0 || $setup < 30.0} continue
            set input [macro_input $name]
            set driver [tree_driver [$input getNet]]
            if {$driver eq ""} continue
            set parent [[[$driver getInst] findITerm A] getNet]
            if {[tree_driver $parent] eq ""} continue
            dict set moved $name [list [$input getNet] $setup $hold]
            $input disconnect
            $input connect $parent
        }
        if {![dict size $moved]} break
        estimate_parasitics -placement
        dict for {name before} $moved {
            lassign $before net setup hold
            lassign [macro_slacks $name] new_setup new_hold
            if {$new_setup < 30.0} {
                set input [macro_input $name]
                $input disconnect
                $input connect $net
                puts [format "cts: %s left, setup %.1f would be %.1f ps" $name $setup $new_setup]
                continue
            }
            incr moved_macros
            puts [format "cts: %s one level up, input setup %.1f to %.1f ps, hold %.1f to %.1f ps" $name $setup $new_setup $hold $new_hold]
        }
        estimate_parasitics -placement
    }
    puts "cts: $moved_macros SRAM clock moves for hold"
    read_constraints func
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
# PORT REGISTERS
# Sign-off holds the registers that face a port within 5% of the period (52.1 ps) of their clock's mean
# arrival. The closure run left two lookup registers 62.5 ps late, at the late end of the padded tree. Port
# registers of clk more than 35 ps from the mean at SS are taken together with the others of their leaf, and
# the group is tried on three places: where it is, on the leaf's parent net (one buffer earlier), and behind new
# buffers on the parent net, one at the centre of each 20 um square of the group. The group keeps the place that
# brings its farthest register nearest the mean, among those whose clock slew at SS stays within 45 ps.
# Registers on a leaf that a clock gate drives directly keep their place.
# Moved one at a time onto the nearest net, 65 registers of one lookup lane piled onto one parent net of the
# final drop (74 fF, 416 ps of clock slew, 97 ps of hold at FF once globally routed), at 1.7 minutes a register.
proc port_register_pins {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk axi_clk scan_en}} { lappend inputs $port }
    }
    set found {}
    foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
        set term [sta::sta_to_db_pin $pin]
        if {$term eq "NULL" || ![[[$term getInst] getMaster] isSequential]} continue
        if {[string match ICG* [[[$term getInst] getMaster] getName]]} continue
        dict set found [get_full_name [get_cells -of_objects $pin]]/CLK 1
    }
    foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
        set term [sta::sta_to_db_pin $pin]
        if {$term eq "NULL" || ![[[$term getInst] getMaster] isSequential]} continue
        if {[string match ICG* [[[$term getInst] getMaster] getName]]} continue
        dict set found [get_full_name [get_cells -of_objects $pin]]/CLK 1
    }
    return [dict keys $found]
}
# The farthest of the group's registers from the mean, and the worst clock slew at their pins, at SS.
proc group_state {names} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set far 0.0
    set slew 0.0
    foreach name $names {
        set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
        set off [expr {[sta::time_sta_ui [dict get $times clk slow]] - $::register_mean}]
        if {abs($off) > abs($far)} { set far $off }
        set slew [expr {max($slew, [get_property [get_pins $name] slew_max_rise])}]
    }
    return [list $far $slew]
}
proc move_terms {terms net} {
    foreach term $terms {
        $term disconnect
        $term connect $net
    }
}
# New buffers on the parent net, one for each 20 um square of the group; returns them.
proc group_buffers {terms parent} {
    set squares {}
    set size [ord::microns_to_dbu 20.0]
    foreach term $terms {
        lassign [$term getAvgXY] found x y
        dict lappend squares [list [expr {$x / $size}] [expr {$y / $size}]] $term
    }
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set buffers {}
    foreach group [dict values $squares] {
        set name clock_port_[incr ::port_buffers]
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach term $group {
            lassign [$term getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        move_terms $group $net
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
    }
    return $buffers
}
proc remove_group_buffers {buffers} {
    foreach buffer $buffers {
        set net [[$buffer findITerm Y] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm Y] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}
set register_mean [mean_clock_arrival clk slow]
set port_pins [port_register_pins]
set outliers 0
set groups {}
foreach name $port_pins {
    set term [sta::sta_to_db_pin [get_pins $name]]
    if {$term eq "NULL" || [$term getNet] eq "NULL" || [[$term getNet] getSigType] ne "CLOCK"} continue
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
    if {![dict exists $times clk slow]} continue
    set off [expr {[sta::time_sta_ui [dict get $times clk slow]] - $register_mean}]
    if {abs($off) <= 35.0} continue
    incr outliers
    set leaf [$term getNet]
    if {[tree_driver $leaf] eq ""} {
        puts [format "cts: port register %s is %.1f ps from the mean on a gate's leaf, left in place" $name $off]
        continue
    }
    dict lappend groups [$leaf getName] $name
}
set moved_ports 0
set port_buffers 0
dict for {leaf_name names} $groups {
    set leaf [$block findNet $leaf_name]
    set parent [[[[tree_driver $leaf] getInst] findITerm A] getNet]
    set terms {}
    foreach name $names { lappend terms [sta::sta_to_db_pin [get_pins $name]] }
    lassign [group_state $names] stay_far stay_slew
    move_terms $terms $parent
    lassign [group_state $names] parent_far parent_slew
    move_terms $terms $leaf
    set buffers [group_buffers $terms $parent]
    lassign [group_state $names] buffer_far buffer_slew
    set choice stay
    set best $stay_far
    if {$buffer_slew <= 45.0 && abs($buffer_far) < abs($best)} { set choice buffers; set best $buffer_far }
    if {$parent_slew <= 45.0 && abs($parent_far) < abs($best)} { set choice parent; set best $parent_far }
    if {$choice ne "buffers"} {
        move_terms $terms $leaf
        remove_group_buffers $buffers
        if {$choice eq "parent"} { move_terms $terms $parent }
    }
    if {$choice ne "stay"} { incr moved_ports [llength $names] }
    puts [format "cts: %d port registers of %s, farthest %.1f ps off the mean (slew %.1f); on %s %.1f (slew %.1f); behind %d buffers on it %.1f (slew %.1f); kept %s" \
        [llength $names] $leaf_name $stay_far $stay_slew [$parent getName] $parent_far $parent_slew \
        [llength $buffers] $buffer_far $buffer_slew $choice]
}
if {[dict size $groups]} { estimate_parasitics -placement }
puts "cts: [llength $port_pins] port registers, $outliers more than 35 ps off the mean, $moved_ports moved"

# SCAN ORDER BY LEAF
# The stitch orders each chain by place before the tree exists, so most scan links join registers on two
# different leaves, and those links need hold buffers for the derates on the clock paths that the two registers
# do not share. With FLOW_SCAN_ORDER=leaf each chain keeps its registers, its first and its last, and runs
# through them a leaf at a time. The leaves are ordered nearest first and then by 2-opt between the chain's two
# ends. A link costs the distance between the leaf centres, three times over beyond 20 um, plus 5 um for each
# tree buffer that the two leaves do not share, so that it neither carries a long wire on a functional QN net
# nor spans a long unshared clock path. Within a leaf the nearest register comes next.
proc nearest_in {insts x y} {
    set best ""
    set best_distance 1e18
    foreach inst $insts {
        lassign [$inst getLocation] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} { set best $inst; set best_distance $distance }
    }
    return [list $best $best_distance]
}

# Nets from the clock port down to a leaf net.
proc clock_ancestors {net} {
    set path [list [$net getName]]
    for {set level 0} {$level < 64} {incr level} {
        set source ""
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            foreach pin {A CLK} {
                set input [[$term getInst] findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} { set source [$input getNet]; break }
            }
        }
        if {$source eq ""} break
        set net $source
        set path [linsert $path 0 [$net getName]]
    }
    return $path
}

proc link_cost {a b} {
    if {[info exists ::scan_costs($a,$b)]} { return $::scan_costs($a,$b) }
    lassign [dict get $::scan_centres $a] ax ay
    lassign [dict get $::scan_centres $b] bx by
    set first [dict get $::scan_ancestors $a]
    set second [dict get $::scan_ancestors $b]
    set shared 0
    foreach x $first y $second {
        if {$x ne $y} break
        incr shared
    }
    set unshared [expr {[llength $first] + [llength $second] - 2 * $shared}]
    set distance [expr {abs($ax - $bx) + abs($ay - $by)}]
    set ::scan_costs($a,$b) [expr {$distance + 2 * max(0, $distance - [ord::microns_to_dbu 20.0]) +
        $unshared * [ord::microns_to_dbu 5.0]}]
    return $::scan_costs($a,$b)
}

proc leaf_order {chain} {
    set block [ord::get_db_block]
    set groups {}
    set first [lindex $chain 0]
    set last [lindex $chain end]
    foreach inst [lrange $chain 1 end-1] {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set ::scan_centres {}
    set ::scan_ancestors {}
    array unset ::scan_costs
    dict for {leaf insts} $groups {
        set sum_x 0
        set sum_y 0
        foreach inst $insts {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        dict set ::scan_centres $leaf [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
        dict set ::scan_ancestors $leaf [clock_ancestors [$block findNet $leaf]]
    }
    foreach {key inst} [list @start $first @end $last] {
        dict set ::scan_centres $key [$inst getLocation]
        dict set ::scan_ancestors $key [clock_ancestors [[$inst findITerm CLK] getNet]]
    }

    # Nearest first, from the first register.
    set leaves {}
    set here @start
    set pending [dict keys $groups]
    while {[llength $pending]} {
        set best ""
        set best_cost 1e18
        foreach leaf $pending {
            set cost [link_cost $here $leaf]
            if {$cost < $best_cost} { set best $leaf; set best_cost $cost }
        }
        lappend leaves $best
        set pending [lsearch -all -inline -not -exact $pending $best]
        set here $best
    }

    # 2-opt with both ends held.
    set points [concat @start $leaves @end]
    set count [llength $leaves]
    for {set pass 0} {$pass < 100} {incr pass} {
        set improved 0
        for {set i 1} {$i < $count} {incr i} {
            for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
                set before [expr {[link_cost [lindex $points [expr {$i - 1}]] [lindex $points $i]] +
                    [link_cost [lindex $points $j] [lindex $points [expr {$j + 1}]]]}]
                set after [expr {[link_cost [lindex $points [expr {$i - 1}]] [lindex $points $j]] +
                    [link_cost [lindex $points $i] [lindex $points [expr {$j + 1}]]]}]
                if {$after < $before} {
                    set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
                    set improved 1
                }
            }
        }
        if {!$improved} break
    }

    set order [list $first]
    lassign [$first getLocation] x y
    foreach leaf [lrange $points 1 end-1] {
        set pending [dict get $groups $leaf]
        while {[llength $pending]} {
            set inst [lindex [nearest_in $pending $x $y] 0]
            set pending [lsearch -all -inline -not -exact $pending $inst]
            lappend order $inst
            lassign [$inst getLocation] x y
        }
    }
    if {$last ne $first} { lappend order $last }
    return $order
}

# The register whose SI the net drives, directly or through buffers (long scan_in wires have a few in a row).
proc scan_load {net} {
    set nets [list $net]
    for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
        set next {}
        foreach current $nets {
            foreach term [$current getITerms] {
                if {![$term isInputSignal]} continue
                if {[[$term getMTerm] getName] eq "SI"} { return [$term getInst] }
                if {[string match BUF* [[[$term getInst] getMaster] getName]]} { lappend next [[[$term getInst] findITerm Y] getNet] }
            }
        }
        set nets $next
    }
    return ""
}

proc traced_chain {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while {$net ne "NULL"} {
        set inst [scan_load $net]
        if {$inst eq ""} break
        if {[lsearch -exact $chain $inst] >= 0} { error "scan chain $index meets [$inst getName] twice" }
        lappend chain $inst
        set net [[$inst findITerm QN] getNet]
    }
    return $chain
}

# Links between leaves, and the summed and longest Manhattan length of the links in um.
proc link_figures {order} {
    set between 0
    set total 0
    set longest 0
    for {set position 1} {$position < [llength $order]} {incr position} {
        set from [lindex $order [expr {$position - 1}]]
        set to [lindex $order $position]
        if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} { incr between }
        lassign [$from getLocation] x1 y1
        lassign [$to getLocation] x2 y2
        set length [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
        incr total $length
        set longest [expr {max($longest, $length)}]
    }
    return [list $between $total $longest]
}

if {[info exists ::env(FLOW_SCAN_ORDER)] && $::env(FLOW_SCAN_ORDER) eq "leaf"} {
    set chain_file [open $build/scan_chains.txt]
    set stitched [split [string trim [read $chain_file]] "\n"]
    close $chain_file
    set listing {}
    set before {0 0 0}
    set after {0 0 0}
    set dropped 0
    for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
        set old [traced_chain $index]
        set length [lindex [split [lindex $stitched $index] " "] 1]
        if {[llength $old] != $length} { error "scan chain $index: [llength $old] registers traced, $length stitched" }
        set order [leaf_order $old]
        if {[llength [lsort -unique $order]] != [llength $old]} { error "scan chain $index: [llength $order] registers ordered of [llength $old]" }
        foreach name {before after} chain [list $old $order] {
            lassign [link_figures $chain] between total longest
            lassign [set $name] sum_between sum_total sum_longest
            set $name [list [expr {$sum_between + $between}] [expr {$sum_total + $total}] [expr {max($sum_longest, $longest)}]]
        }

        # A buffer left on an old link with nothing to drive is removed.
        set loose {}
        for {set position 1} {$position < [llength $order]} {incr position} {
            set scan_in [[lindex $order $position] findITerm SI]
            set source [[[lindex $order [expr {$position - 1}]] findITerm QN] getNet]
            set old_net [$scan_in getNet]
            if {$old_net eq $source} continue
            foreach term [$old_net getITerms] {
                if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} { lappend loose [$term getInst] }
            }
            $scan_in disconnect
            $scan_in connect $source
        }
        foreach inst [lsort -unique $loose] {
            set net [[$inst findITerm Y] getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
            [$inst findITerm A] disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr dropped
        }
        set names {}
        foreach inst $order { lappend names [$inst getName] }
        lappend listing "$index [llength $order] [join $names " "]"
    }
    set chain_file [open $build/scan_chains.txt w]
    puts $chain_file [join $listing "\n"]
    close $chain_file
    estimate_parasitics -placement
    foreach name {before after} {
        lassign [set $name] between total longest
        puts [format "cts: scan order %s: %d links between leaves, %.0f um of links, longest %.1f um" $name \
            $between [ord::dbu_to_microns $total] [ord::dbu_to_microns $longest]]
    }
    puts "cts: $dropped loose scan buffers removed"
}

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
