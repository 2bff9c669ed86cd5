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
