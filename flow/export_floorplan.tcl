source flow/common.tcl
read_stage 2_1_floorplan

# FROZEN FLOORPLAN
# Die, core rows, pins and the 15 macros of the base, for the final drop's floorplan (read_def
# -floorplan_initialize) and for the frozen-layout checks. Standard cells and nets other than the ports' are
# left out.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { odb::dbInst_destroy $inst }
}
foreach net [$block getNets] {
    if {![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}
write_def $::env(FLOORPLAN_DEF)
