source flow/common.tcl
read_stage 4_cts
set ::clock_tree_built 1
read_constraints func

# GLOBAL ROUTE
# Signals route on M2 to M7 with M1 left to pin access, clocks on M5 to M7. M8 and M9 carry only the supply.
# The first detailed pass of the 528-row base left 23,978 markers, 58% of them on M2, the pin layer, while the
# global route used 35% of the resources, so M2 and M3 are reserved more than the layers above.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
global_route -congestion_iterations 50 -congestion_report_file $build/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# FLOW_GRT_HOLD=<margin> reads the mode's constraints again on this estimate, so that the port budgets count
# from the register nearest the mean clock arrival on routed wires, as in the stage's report and every later
# stage, and not from the register chosen on the tree's database without wires (35 ps later at SS on the
# final drop). Hold is then repaired once more after setup repair, with that margin. Off by default.
set grt_hold [expr {[info exists ::env(FLOW_GRT_HOLD)] && $::env(FLOW_GRT_HOLD) ne ""}]
if {$grt_hold} {
    read_constraints func
}

# REPAIR ON ROUTED ESTIMATES
# scan_en stays free, as after the tree, so the shift paths keep their hold repair. Each repair is routed
# incrementally on the same route, which detailed routing then follows. A whole new route after hold repair
# moved hold by 40 ps on the 528-row base.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
# Slew and capacitance are repaired with a margin of a fifth: scan-enable nets repaired to the limit on
# global-route estimates came out over Liberty's 320 ps on 103 pins once routed (closure run).
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_design.rpt
estimate_parasitics -global_routing

# Hold goes first, since its buffers and the new route of their nets cost setup: in that order the 522-row
# base ended at -49 ps, from -11 ps after setup repair.
global_route -start_incremental
# The platform bars every *xp* cell, the hold buffers (HB) among them. They are freed for hold repair,
# which then needs far fewer cells.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_hold.rpt
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing -setup -setup_margin 10 -max_passes 6
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/5_1_congestion_repaired.rpt
estimate_parasitics -global_routing

# Hold once more after setup repair (FLOW_GRT_HOLD), ahead of the swaps below: after their replace_cell edits,
# repair_timing stopped with EST-0104 (inconsistent parasitics state). The swaps only slow cells, or put the
# old ones back.
if {$grt_hold} {
    read_constraints func
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(FLOW_GRT_HOLD)
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $build/5_1_congestion_hold2.rpt
    estimate_parasitics -global_routing
}

# AREA RECOVERY
# FLOW_GRT_XP=<slack>,<margin>,<loads> swaps logic cells for their fractional-drive twins where setup has the
# slack, and back on every path under the margin (flow/area_swap.tcl), on the incremental route. Off by default.
if {[info exists ::env(FLOW_GRT_XP)] && $::env(FLOW_GRT_XP) ne ""} {
    source flow/area_swap.tcl
    lassign [split $::env(FLOW_GRT_XP) ,] swap_slack swap_margin swap_loads
    global_route -start_incremental
    swap_fractional_drive $swap_slack $swap_margin $swap_loads
    global_route -end_incremental -congestion_report_file $build/5_1_congestion_swap.rpt
    estimate_parasitics -global_routing
}

write_db $build/5_1_grt.odb

# REPORT
read_constraints func
set report [open $build/5_1_grt.txt w]
foreach corner {slow fast} {
    puts $report [format "%s setup wns %.1f tns %.1f hold wns %.1f" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min]]
}
close $report
source scripts/endpoints.tcl
write_setup_endpoints $build/5_1_grt_endpoints.txt
