source flow/common.tcl
# The swaps follow the repair round (5_4_repair into 5_5_eco) and again the port round (5_6_ports into 5_7_eco).
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_4_repair"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "5_5_eco"}]
read_stage $eco_input
# The SDC's port budgets count from the register nearest the mean arrival when it is read, which only the
# extracted wires give (flow/eco_ports.tcl). The first swaps keep the order in which the signed-off base was
# built, with the SDC ahead of the wires; the swaps after the port round read it after them.
set sdc_after_wires [expr {$eco_stage ne "5_5_eco"}]
if {!$sdc_after_wires} {
    set ::clock_tree_built 1
    read_constraints func
}
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]

# EXTRACTED WIRES
# The layout after the routed repair (flow/eco_clock.tcl, flow/eco_repair.tcl) is extracted again for the last setup misses.
# The technology LEF gives the cuts no resistance, so they take the platform's estimates (setRC.tcl) first.
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
# One extraction serves both corners. Extracted straight into a session of two corners, the wires reached the
# timer at one of them only, so they are written and read back once for each.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/${eco_stage}.spef
foreach corner {slow fast} { read_spef -corner $corner $build/${eco_stage}.spef }
if {$sdc_after_wires} {
    set ::clock_tree_built 1
    read_constraints func
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SETUP BY THRESHOLD VOLTAGE
# A cell swapped for its twin of another threshold voltage keeps its footprint and pins, so the routed wires
# stand as they are. The gates of each path that still misses setup after the routed repair go to SLVT, a
# round at a time. repair_timing restricted to threshold swaps stopped with signal 11, so this is a script.
set ::original_masters {}
foreach inst [$block getInsts] { dict set ::original_masters [$inst getName] [[$inst getMaster] getName] }
set swapped 0
for {set round 1} {$round <= 6} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -slack_max 0.0 -group_path_count 500 -endpoint_path_count 1]
    if {![llength $paths]} break
    set round_swaps 0
    foreach path $paths {
        foreach pin [[$path path] pins] {
            set name [get_full_name $pin]
            if {[string first / $name] < 0} continue
            set inst [sta::sta_to_db_inst [get_cells [file dirname $name]]]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isSequential] || [string match ICG* $master] || [string match FILLER* $master]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
            if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base vt]} continue
            set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
            if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} continue
            $inst swapMaster $twin
            incr round_swaps
        }
    }
    incr swapped $round_swaps
    puts [format "eco: round %d, %d paths under 0, %d cells to SLVT, worst %.1f ps" $round [llength $paths] \
        $round_swaps [sta::worst_slack -corner slow -max]]
    if {!$round_swaps} break
}
puts "eco: $swapped cells swapped to SLVT"

# Extraction drops the router's patches from the wires in memory, so this session writes only the list of
# swaps, and scripts/apply_swaps.py makes them on the repaired database as it was written.
set out [open $build/${eco_stage}_swaps.txt w]
foreach inst [$block getInsts] {
    if {[dict exists $::original_masters [$inst getName]] && [dict get $::original_masters [$inst getName]] ne [[$inst getMaster] getName]} {
        puts $out "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $out

# REPORT
set report [open $build/${eco_stage}.txt w]
foreach corner {slow fast} {
    puts $report [format "%s setup wns %.1f tns %.1f hold wns %.1f (extracted)" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min]]
}
close $report
