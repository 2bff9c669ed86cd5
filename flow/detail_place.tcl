source flow/common.tcl
read_stage 3_2_stitch
read_constraints func
# The chains are stitched by now, so every scan input is an endpoint with a clock.
check_constraints
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
estimate_parasitics -placement

# PORT BUFFERS
# buffer_ports skips an input under case analysis, so scan_en gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4f_ASAP7_75t_L
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets scan_en] -buffer_name scan_en_buffer

# PLACER'S BUFFERS
# The timing-driven placer keeps the buffers of its own repair, made while the cells were still spread out. On
# the released final drop's placed layout, 2,591 of its 7,522 buffers sat on nets of fewer than 12 loads within
# 60 um (driver and loads); with them taken off, repair_design put 75 buffers on 30 nets for slew and repair_timing
# met the same setup margin, for 195.9 um2 less (runs: Fractional-drive cells in the final drop's synthesis).
# FLOW_PLACE_UNBUFFER=<um> takes the placer's buffers off every such net of less than that span before the repair.
if {[info exists ::env(FLOW_PLACE_UNBUFFER)] && $::env(FLOW_PLACE_UNBUFFER) ne ""} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $::env(FLOW_PLACE_UNBUFFER)]
    proc placer_buffer {inst} {
        expr {[string match place* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}
    }
    proc net_driver {net} {
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { return $term } }
        return ""
    }
    proc inst_net {inst output} {
        foreach term [$inst getITerms] {
            if {[$term getNet] eq "NULL" || [[$term getNet] getSigType] ne "SIGNAL"} continue
            if {$output ? [$term isOutputSignal] : [$term isInputSignal]} { return [$term getNet] }
        }
        return ""
    }
    set roots [dict create]
    foreach inst [$block getInsts] {
        if {![placer_buffer $inst]} continue
        set net [inst_net $inst 0]
        while {$net ne ""} {
            set term [net_driver $net]
            if {$term eq "" || ![placer_buffer [$term getInst]]} break
            set net [inst_net [$term getInst] 0]
        }
        if {$net eq ""} { error "detail_place: [$inst getName] has no input net" }
        dict lappend roots [$net getName] [$inst getName]
    }
    set names {}
    dict for {root buffers} $roots {
        set net [$block findNet $root]
        set xs {}
        set ys {}
        set loads 0
        set stack [list $net]
        while {[llength $stack]} {
            set current [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            foreach term [$current getITerms] {
                if {[$term isOutputSignal]} continue
                if {[placer_buffer [$term getInst]]} {
                    lappend stack [inst_net [$term getInst] 1]
                } else {
                    incr loads
                    lassign [$term getAvgXY] found x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {$current ne $net} { incr loads [llength [$current getBTerms]] }
        }
        set term [net_driver $net]
        if {$term ne ""} {
            lassign [$term getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
        if {$loads < 12 && $span < $limit} { lappend names {*}$buffers }
    }
    puts "detail_place: [llength $names] placer's buffers on [dict size $roots] buffered nets taken off"
    # remove_buffers with no name would take off every buffer, the ports' too.
    if {[llength $names]} { remove_buffers {*}$names }
    estimate_parasitics -placement
}

# ELECTRICAL AND SETUP REPAIR
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 20

# LEGALISATION
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $build/3_3_place.odb

# REPORT
set report [open $build/3_3_place.txt w]
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $report [format "placed cells %d area %.1f um2" $cells $area]
foreach corner {slow fast} {
    puts $report [format "%s setup wns %.1f tns %.1f hold wns %.1f" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min]]
}
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $build/3_3_place_paths.txt
