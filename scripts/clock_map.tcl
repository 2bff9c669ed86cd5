# Run as: CLOCK_DB=ODB CLOCK_OUT=TXT openroad scripts/clock_map.tcl
# Writes each clk register's clock arrival at the slow corner with its place, for the clock arrival map.
source flow/common.tcl
read_db $::env(CLOCK_DB)
apply_settings
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef -corner slow $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints func

lassign [::clock_arrival::measure clk] name pins corner_means
set out [open $::env(CLOCK_OUT) w]
dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [get_cells [file dirname [get_full_name $pin]]]]
    set box [$inst getBBox]
    puts $out [format "%.1f %.3f %.3f" [sta::time_sta_ui [dict get $corners slow]] \
        [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
close $out
