# Run as: AREA_STAGE=5_9_eco AREA_SPEF=5_9_eco.spef AREA_SLACK=60 openroad scripts/area_recovery.tcl
# Measures how much cell area downsizing frees on a routed layout, on its extracted wires. Writes nothing back.
source flow/common.tcl
read_db $::env(FLOW_BUILD)/$::env(AREA_STAGE).odb
apply_settings
set_thread_count 3
foreach corner {slow fast} { read_spef -corner $corner $::env(FLOW_BUILD)/$::env(AREA_SPEF) }
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set block [ord::get_db_block]
proc cell_area {} {
    set total 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAP* [$master getName]]} continue
        set total [expr {$total + [$master getWidth] * [$master getHeight] / 1.0e6}]
    }
    return $total
}
proc figures {when} {
    puts [format "%s: area %.1f um2, setup SS %.1f, hold SS %.1f FF %.1f, slew misses %d, cap misses %d" $when [cell_area] \
        [sta::worst_slack -corner slow -max] [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
figures before
set floor [expr {[sta::worst_slack -corner slow -max] < 0.0 ? [sta::worst_slack -corner slow -max] : 0.0}]

# CANDIDATES
# Logic cells and buffers off the clock network whose output has setup slack to spare.
set threshold $::env(AREA_SLACK)
set sized {}
set names {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isSequential] || ![regexp {^(.*?)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} $name -> family size fast vt]} continue
    if {[string match ICG* $name] || [string match HB* $name] || [string match TIE* $name]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
    lappend names [list [$inst getName] $name $family $size $fast $vt]
}
foreach entry $names {
    lassign $entry inst_name master family size fast vt
    set cell [get_cells -quiet $inst_name]
    if {$cell eq ""} continue
    set pin [get_pins -quiet $inst_name/Y]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack < $threshold} continue
    # smallest allowed size of the same family, threshold voltage and drive
    set current [[[ord::get_db] findMaster $master] getWidth]
    set smaller ""
    set best_width $current
    foreach lib_cell [get_lib_cells -quiet */${family}x*${fast}_ASAP7_75t_$vt] {
        set other [get_name $lib_cell]
        if {![regexp "^${family}x(\[0-9\]+)${fast}_ASAP7_75t_$vt\$" $other -> other_size]} continue
        set width [[[ord::get_db] findMaster $other] getWidth]
        if {$width < $best_width} { set smaller $other; set best_width $width }
    }
    if {$smaller eq ""} continue
    lappend sized [list $cell $master $smaller]
}
puts "area: [llength $sized] of [llength $names] cells with more than $threshold ps at their output have a smaller size"
foreach entry $sized { lassign $entry cell master smaller; replace_cell $cell $smaller }
figures "all downsized"

# REVERTS
# A cell on a path that now misses by more than 5 ps gets its old size back, a pass at a time.
for {set pass 1} {$pass <= 6} {incr pass} {
    set bad {}
    foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 2000 -endpoint_path_count 1 -slack_max [expr {$floor + 5.0}]] {
        foreach pin [[$path path] pins] { dict set bad [file dirname [get_full_name $pin]] 1 }
    }
    set reverted 0
    set kept {}
    foreach entry $sized {
        lassign $entry cell master smaller
        if {[dict exists $bad [get_full_name $cell]]} { replace_cell $cell $master; incr reverted } else { lappend kept $entry }
    }
    set sized $kept
    figures "pass $pass, $reverted reverted"
    if {!$reverted} break
}
puts "area: [llength $sized] cells kept smaller"
