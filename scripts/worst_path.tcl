# Run as: PATH_DB=ODB [PATH_SPEF=SPEF] PATH_OUT=TXT openroad scripts/worst_path.tcl
# Writes the worst setup path of clk at the slow corner as the centres of the cells it passes, one a line, for
# the layout pictures.
source flow/common.tcl
read_db $::env(PATH_DB)
apply_settings
if {[info exists ::env(PATH_SPEF)]} {
    read_spef -corner slow $::env(PATH_SPEF)
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints func

set path [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -path_group clk] 0]
set out [open $::env(PATH_OUT) w]
set names {}
foreach pin [lreverse [[$path path] pins]] { lappend names [get_full_name $pin] }
# The clock network is left out: the path starts at the launching register's clock pin, the last on the path.
set first 0
for {set index 0} {$index < [llength $names]} {incr index} {
    if {[regexp {/(CLK|clk)$} [lindex $names $index]]} { set first $index }
}
foreach name [lrange $names $first end] {
    if {[string first / $name] < 0} continue
    set inst [sta::sta_to_db_inst [get_cells [file dirname $name]]]
    set box [$inst getBBox]
    puts $out [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
close $out
puts [format "worst_path: slack %.1f ps, %s to %s" [sta::time_sta_ui [$path slack]] \
    [get_full_name [lindex [[$path path] pins] end]] [get_full_name [$path pin]]]
