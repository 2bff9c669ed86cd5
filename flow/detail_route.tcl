source flow/common.tcl
read_stage 5_1_grt

# DETAILED ROUTE
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -droute_end_iter 64 \
    -output_drc $build/5_2_route_drc.rpt -verbose 1

write_db $build/5_2_route.odb
