source flow/common.tcl
read_stage 5_10_balance
set ::clock_tree_built 1
read_constraints func

# FILL
# Only plain fillers go in after routing, because decap cells can break spacing to the wires. Each gap takes
# the filler of its neighbours' threshold voltage (DPL-0050 names the implant that lacks one).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# VIEWS
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
