# Run as: ENDPOINTS_DB=ODB [ENDPOINTS_SPEF=SPEF] ENDPOINTS_OUT=TXT openroad scripts/setup_endpoints.tcl
# Writes the worst setup endpoint of each path group at the slow corner, one a line: slack (ps), launching
# register or port, endpoint. Without a SPEF the wires are placement estimates.
source flow/common.tcl
read_db $::env(ENDPOINTS_DB)
apply_settings
if {[info exists ::env(ENDPOINTS_SPEF)]} {
    read_spef -corner slow $::env(ENDPOINTS_SPEF)
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints func

set out [open $::env(ENDPOINTS_OUT) w]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
    set names {}
    foreach pin [lreverse [[$path path] pins]] { lappend names [get_full_name $pin] }

    # The last clock pin on the path is the launching register's. A path without one starts at a port.
    set start ""
    foreach name $names {
        if {[regexp {/(CLK|clk)$} $name]} { set start [file dirname $name] }
    }
    if {$start eq ""} {
        foreach name $names {
            if {$name ni {clk axi_clk}} { set start $name; break }
        }
    }
    puts $out [format "%.1f %s %s %s" [sta::time_sta_ui [$path slack]] [get_name [$path target_clk]] $start [get_full_name [$path pin]]]
}
close $out
