source flow/common.tcl
read_stage 6_final
set views $build/views
file delete $views/${top}_shift.sdc

# PARASITICS
# The SDC's reference pins are picked by the mean clock arrival, so the extracted wires are read first.
foreach corner {slow fast} { read_spef -corner $corner $views/${top}_$corner.spef }

# CONSTRAINTS
# Shift mode has a session of its own, since its clocks and case analysis replace those of the functional mode.
set ::clock_tree_built 1
read_constraints shift
write_sdc -no_timestamp $views/${top}_shift.sdc
if {![file exists $views/${top}_shift.sdc] || [file size $views/${top}_shift.sdc] == 0} {
    error "${top}_shift.sdc was not written"
}
