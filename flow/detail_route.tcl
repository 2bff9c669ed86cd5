source flow/common.tcl
read_stage 5_1_grt
# Detailed routing runs alone on the machine, at a thread count of its own.
set_thread_count 12

# DETAILED ROUTE
# The router follows the global route's guides on M2 to M7, and reaches the cells' M1 pins from there.
set_routing_layers -signal M2-M7 -clock M5-M7
# Each pass writes its markers, so that the first pass's can be mapped.
detailed_route -output_drc $build/5_2_route_drc.rpt -drc_report_iter_step 1 -verbose 1

write_db $build/5_2_route.odb
