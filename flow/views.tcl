# common.tcl pins the thread count, so the count given on the command line is restored after it.
set threads [thread_count]
source flow/common.tcl
set_thread_count $threads

read_stage 6_final
set views $build/views
file delete $views/$top.lef $views/$top.v $views/${top}_func.sdc

# PARASITICS
# The SDC's reference pins are picked by the mean clock arrival, so the extracted wires are read first.
foreach corner {slow fast} { read_spef -corner $corner $views/${top}_$corner.spef }

set ::clock_tree_built 1
read_constraints func

# ABSTRACT
write_abstract_lef $views/$top.lef

# NETLIST
# Fillers and tap cells carry no logic, so the netlist leaves them out.
write_verilog -remove_cells {FILLER* TAPCELL*} $views/$top.v

# CONSTRAINTS
write_sdc -no_timestamp $views/${top}_func.sdc

# CHECKS
foreach view [list $top.lef $top.v ${top}_func.sdc] {
    if {![file exists $views/$view] || [file size $views/$view] == 0} { error "$view was not written" }
}
set lef [open $views/$top.lef]
set abstract [read $lef]
close $lef
foreach {pin use} {VDD POWER VSS GROUND} {
    if {![regexp "\n *PIN $pin\n\[^\n\]*\n *USE $use ;" $abstract]} { error "$top.lef has no $use pin $pin" }
}
