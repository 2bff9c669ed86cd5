source flow/common.tcl
read_stage 5_2_route
set ::clock_tree_built 1
read_constraints func

# FILL
# Only plain fillers go in after routing, because decap cells can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# VIEWS
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
