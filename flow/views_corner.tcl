# ONE CORNER
# common.tcl reads the Liberty of both corners. With both loaded, write_timing_model puts the slow
# clock-to-output into the fast model and hides its hold misses, so this session keeps its own corner only.
rename define_corners define_all_corners
rename read_liberty read_all_liberty
proc define_corners {args} { define_all_corners $::env(FLOW_CORNER) }
proc read_liberty {option name path} {
    if {$name eq $::env(FLOW_CORNER)} { read_all_liberty $option $name $path }
}
set threads [thread_count]
source flow/common.tcl
set_thread_count $threads
rename define_corners {}
rename read_liberty {}
rename define_all_corners define_corners
rename read_all_liberty read_liberty
if {![llength [get_libs -quiet *]]} { error "common.tcl has no Liberty for corner $::env(FLOW_CORNER)" }

read_stage 6_final
set corner $::env(FLOW_CORNER)
set views $build/views
file mkdir $views
file delete $views/${top}_$corner.spef $views/${top}_$corner.lib

proc check_view {path} {
    if {![file exists $path] || [file size $path] == 0} { error "[file tail $path] was not written" }
}

# EXTRACTION
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${top}_$corner.spef
check_view $views/${top}_$corner.spef
read_spef -corner $corner $views/${top}_$corner.spef

# CONSTRAINTS
# The mean clock arrival in the SDC is measured on the extracted wires, so the SPEF comes first.
# write_timing_model adds the driver of the clock port into every arc (25 to 29 ps here), so the SDC's
# driving cells are left out of this session only.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints func
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# REPORT
puts [format "%s setup wns %.1f tns %.1f hold wns %.1f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]

# TIMING MODEL
write_timing_model -scene $corner -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
check_view $views/${top}_$corner.lib
