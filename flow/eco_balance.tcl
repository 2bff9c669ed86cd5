source flow/common.tcl
source flow/eco_common.tcl
read_stage 5_9_eco
set block [ord::get_db_block]

# USEFUL SKEW BY THRESHOLD VOLTAGE
# Swaps keep every wire, so 5_9_eco.spef (extracted before the last swaps) holds for the swapped layout.
# The SDC comes after the wires, since its port budgets count from the register nearest the mean arrival.
foreach corner {slow fast} { read_spef -corner $corner $build/5_9_eco.spef }
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set report [open $build/5_10_balance.txt w]
report_slack $report "extracted, after the last round's swaps"

# A setup miss whose data path is already SLVT is mended on its clocks: the buffer that drives the capturing
# register's clock pin takes its slower twin (SLVT to LVT, LVT to RVT), or the one that drives the launching
# register's its faster twin. A swap stands only if it helps that endpoint, leaves the worst setup at SS no
# lower and hold at both corners at 2 ps or more (or no lower than before), since every register on that
# buffer moves with it, and port registers on it must stay within 40 ps of the mean arrival at SS.
proc clock_driver {register_pin} {
    set term [sta::sta_to_db_pin [get_pins $register_pin]]
    set net [$term getNet]
    if {$net eq "NULL"} { return "" }
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set inst [$other getInst]
        if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} { return $inst }
    }
    return ""
}

# Port registers' arrivals set the port budgets and the port-register skew.
proc port_register_clocks {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk axi_clk scan_en}} { lappend inputs $port }
    }
    set found {}
    foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanin -to [all_outputs] -flat -startpoints_only]] {
        set term [sta::sta_to_db_pin $pin]
        if {$term eq "NULL" || ![[[$term getInst] getMaster] isSequential]} continue
        dict set found [[$term getInst] getName] 1
    }
    return $found
}

proc port_registers_within {inst limit} {
    foreach term [[[$inst findITerm Y] getNet] getITerms] {
        set name [[$term getInst] getName]
        if {![dict exists $::port_registers $name]} continue
        set arrival [clock_arrival_at [[$term getInst] getName]/[[$term getMTerm] getName]]
        if {$arrival ne "" && abs($arrival - $::register_mean) > $limit} { return 0 }
    }
    return 1
}

proc twin {inst direction} {
    set master [[$inst getMaster] getName]
    regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base vt
    set order {SL L R}
    set index [expr {[lsearch $order $vt] + $direction}]
    if {$index < 0 || $index >= [llength $order]} { return "" }
    set other [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $order $index]]
    if {$other eq "NULL" || [$other getWidth] != [[$inst getMaster] getWidth]} { return "" }
    return $other
}

proc timing_figures {} {
    return [list [sta::worst_slack -corner slow -max] [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
}

set ::port_registers [port_register_clocks]
sta::worst_slack_cmd max
set ::register_mean [mean_clock_arrival clk slow]
set ::original_masters {}
foreach inst [$block getInsts] { dict set ::original_masters [$inst getName] [[$inst getMaster] getName] }
set swapped 0
for {set round 1} {$round <= 4 && [sta::worst_slack -corner slow -max] < 0.0} {incr round} {
    set ends {}
    foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -slack_max 0.0] {
        set start [get_full_name [lindex [[$path path] pins] end]]
        lappend ends [list [get_full_name [$path pin]] $start]
    }
    set round_swaps 0
    foreach entry $ends {
        lassign $entry end start
        set capture [file dirname $end]/CLK
        set launch [file dirname $start]/CLK
        set candidates {}
        if {[get_pins -quiet $capture] ne ""} {
            set driver [clock_driver $capture]
            if {$driver ne ""} { lappend candidates [list $driver 1] }
        }
        if {[get_pins -quiet $launch] ne ""} {
            set driver [clock_driver $launch]
            if {$driver ne ""} { lappend candidates [list $driver -1] }
        }
        foreach candidate $candidates {
            lassign $candidate inst direction
            set other [twin $inst $direction]
            if {$other eq ""} continue
            lassign [timing_figures] setup hold_slow hold_fast
            set before [get_property [get_pins $end] slack_max]
            set master [$inst getMaster]
            $inst swapMaster $other
            lassign [timing_figures] new_setup new_hold_slow new_hold_fast
            set after [get_property [get_pins $end] slack_max]
            if {$after > $before + 0.3 && $new_setup >= $setup - 0.05
                && $new_hold_slow >= min($hold_slow, 2.0) && $new_hold_fast >= min($hold_fast, 2.0)
                && [port_registers_within $inst 40.0]} {
                puts $report [format "eco: %s %s to %s for %s, %.1f to %.1f ps; worst setup %.1f, hold %.1f and %.1f ps" \
                    [$inst getName] [$master getName] [$other getName] $end $before $after $new_setup $new_hold_slow $new_hold_fast]
                incr round_swaps
                break
            }
            $inst swapMaster $master
        }
    }
    incr swapped $round_swaps
    if {!$round_swaps} break
}
puts $report "eco: $swapped clock buffers swapped"

# Extraction is not rerun here, so the swaps are written as a list, and scripts/apply_swaps.py makes them
# on the database as it was read.
set out [open $build/5_10_balance_swaps.txt w]
foreach inst [$block getInsts] {
    if {[dict get $::original_masters [$inst getName]] ne [[$inst getMaster] getName]} {
        puts $out "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $out
report_slack $report "extracted, after the clock buffer swaps"
close $report
