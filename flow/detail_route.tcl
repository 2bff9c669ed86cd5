source flow/common.tcl
read_stage 5_1_grt

# DETAILED ROUTE
# The router follows the global route's guides on M2 to M7, and reaches the cells' M1 pins from there.
set_routing_layers -signal M2-M7 -clock M4-M7
# The router stops after its third pass. On this design the first pass alone takes about 18 minutes at 8
# threads and later passes 20 to 35, so a whole run does not fit beside sign-off in one working session; the
# markers left go to sign-off's routing and DRC checks.
detailed_route -droute_end_iter 3 -output_drc $build/5_2_route_drc.rpt -verbose 1

write_db $build/5_2_route.odb
