source flow/common.tcl
read_stage 2_3_pdn
read_constraints func

# ROUTING LAYERS FOR THE ESTIMATES
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# SYNTHESIS BUFFERS
# With FLOW_GPL_BUFFERS=remove, the buffers that ABC put in on its own load model go before placement, and the
# placer's and the repair's buffers, which see the wires, take their place.
if {[info exists ::env(FLOW_GPL_BUFFERS)] && $::env(FLOW_GPL_BUFFERS) eq "remove"} {
    remove_buffers
}

# GLOBAL PLACEMENT
# A target density of 0.62 spreads the logic over the free rows, so that no region ends above about 70%.
# FLOW_GPL_KEEP sets the overflow below which the timing-driven iterations keep their buffers and sizes. The
# placer's default of 1 keeps every one of them.
set keep_args {}
if {[info exists ::env(FLOW_GPL_KEEP)] && $::env(FLOW_GPL_KEEP) ne ""} {
    set keep_args [list -keep_resize_below_overflow $::env(FLOW_GPL_KEEP)]
}
global_placement -density 0.62 -timing_driven -routability_driven -pad_left 1 -pad_right 1 {*}$keep_args

write_db $build/3_1_gpl.odb
