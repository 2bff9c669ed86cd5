source flow/common.tcl
read_stage 4_cts
set ::clock_tree_built 1
read_constraints func

# GLOBAL ROUTE
# Signals route on M2 to M7 with M1 left to pin access, clocks on M4 to M7. M8 and M9 carry only the supply.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $build/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR ON ROUTED ESTIMATES
# scan_en stays free, as after the tree, so the shift paths keep their hold repair.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
# Setup repair on these estimates made no progress past its first pass in 17 minutes (2,489 endpoints from
# -224 ps), so setup is repaired after the tree and, for what the wires add, on the extracted layout.
repair_design
# The platform bars every *xp* cell, the hold buffers (HB) among them. They are freed for hold repair,
# which then needs far fewer cells.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 3
detailed_placement
check_placement -verbose
# The incremental route after repair stopped on congestion (GRT-0116) with 891 hold buffers added, while a
# whole route of the same design converged in under 3 minutes, so the repaired design is routed afresh.
global_route -congestion_iterations 50 -congestion_report_file $build/5_1_congestion_repaired.rpt
estimate_parasitics -global_routing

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
