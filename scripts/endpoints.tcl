# Writes the worst setup endpoint of each path group at the slow corner, one a line: slack (ps), clock,
# launching register or port, endpoint.
proc write_setup_endpoints {file} {
    set out [open $file w]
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
        puts $out [format "%.1f %s %s %s" [sta::time_sta_ui [$path slack]] [get_name [$path target_clk]] $start \
            [get_full_name [$path pin]]]
    }
    close $out
}
