source flow/common.tcl
read_stage 2_3_pdn
read_constraints func

# ROUTING LAYERS FOR THE ESTIMATES
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL PLACEMENT
# A target density of 0.62 spreads the logic over the free rows, so that no region ends above about 70%.
global_placement -density 0.62 -timing_driven -routability_driven -pad_left 1 -pad_right 1

write_db $build/3_1_gpl.odb
