# Clock-tree nets of one stage's database, with the parasitics named by ARR_PARASITICS (placement,
# global_routing, or the path of an extracted SPEF), as in scripts/clock_arrivals.tcl. One line a net driven by a
# tree, padding, delay or clock-repair buffer: driver, net, timed loads, the wire's delay from the driver's
# output to its latest load (ps, slow corner, late rising), wire and pin capacitance (fF). Written to ARR_OUT.
source flow/common.tcl
read_stage $::env(ARR_STAGE)
set ::clock_tree_built 1
read_constraints func
set source $::env(ARR_PARASITICS)
if {$source eq "placement" || $source eq "global_routing"} {
    estimate_parasitics -$source
} else {
    if {![file exists $source]} { error "clock_nets: no SPEF $source" }
    foreach corner {slow fast} { read_spef -corner $corner $source }
}
set out [open $::env(ARR_OUT) w]
set count 0
foreach cell [get_cells -filter "ref_name=~BUF*" {clkbuf* clock_* delaybuf* wire*}] {
    set y [get_pins -quiet [get_full_name $cell]/Y]
    if {![llength $y]} continue
    set t0 [get_property $y arrival_max_rise]
    # Buffers of data nets named wire* carry no clock arrival.
    if {$t0 eq "" || $t0 < -1e20} continue
    set net [get_nets -of_objects $y]
    set worst 0.0
    set loads 0
    foreach p [get_pins -of_objects $net -filter "direction==input"] {
        set t [get_property $p arrival_max_rise]
        if {$t eq "" || $t < -1e20} continue
        set worst [expr {max($worst, $t - $t0)}]
        incr loads
    }
    sta::redirect_string_begin
    report_net -digits 3 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance:\s+([0-9.e]+)} $text -> wire] || ![regexp {Pin capacitance:\s+([0-9.e]+)} $text -> pins]} {
        error "clock_nets: report_net of [get_full_name $net] does not parse"
    }
    puts $out [format "%s %s %d %.2f %.3f %.3f" [get_full_name $cell] [get_full_name $net] $loads $worst $wire $pins]
    incr count
}
close $out
puts "clock_nets: $count nets written to $::env(ARR_OUT)"
if {$count == 0} { error "clock_nets: no clock-tree nets found" }
