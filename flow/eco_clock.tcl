source flow/common.tcl
source flow/eco_common.tcl
read_stage 5_2_route
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]
# The routed ECO runs alone on the machine, at a thread count of its own, as detailed routing does.
set_thread_count 12

# EXTRACTED WIRES
# The routed wires' parasitics come from the extraction session (flow/extract.tcl), once for each corner.
foreach corner {slow fast} { read_spef -corner $corner $build/5_3_route.spef }
set report [open $build/5_3_clock.txt w]
report_slack $report "extracted, before the ECO"

set cells_before [cell_states]
set pins_before [net_pins]
global_route -start_incremental

# LONG CLOCK WIRES
# Some clock nets of the tree span 100 um or more, and their routed wires took far longer than the tree's
# estimates: on the base, one leaf buffer came 153 ps (FF) after its driver, against 84 ps estimated, and its
# 12 stream-table registers were clocked 130 ps after the mean, which left hold at -55.8 ps on their input
# paths and 91 port registers more than 40 ps after the mean. On every clock net whose sinks lie more than
# 30 ps of routed wire (SS) from its driver, a buffer halfway between the driver and those sinks takes them.
set repeaters 0
set long_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < [ord::microns_to_dbu 40.0]} continue
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} continue
    lappend long_nets [list $net $driver]
}
foreach entry $long_nets {
    lassign $entry net driver
    set start [clock_arrival_at [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {$start eq ""} continue
    set far {}
    set worst 0.0
    set sum_x 0
    set sum_y 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set pin [[$term getInst] getName]/[[$term getMTerm] getName]
        set arrival [clock_arrival_at $pin]
        if {$arrival eq ""} continue
        set wire [expr {$arrival - $start}]
        set worst [expr {max($worst, $wire)}]
        if {$wire > 15.0} {
            lappend far [get_pins $pin]
            lassign [$term getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {$worst <= 30.0 || ![llength $far]} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set x [expr {($driver_x + $sum_x / [llength $far]) / 2}]
    set y [expr {($driver_y + $sum_y / [llength $far]) / 2}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $far \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_repeater_[incr repeaters] -net_name clock_repeater_net
    puts [format "eco: %s, %d sinks up to %.1f ps of wire behind clock_repeater_%d" [$net getName] [llength $far] $worst $repeaters]
}
foreach net [$block getNets] {
    if {[string match clock_repeater_net* [$net getName]]} { $net setSigType CLOCK }
}
puts "eco: [llength $long_nets] clock nets over 40 um, $repeaters repeaters"
puts $report "eco: [llength $long_nets] clock nets over 40 um, $repeaters repeaters"

# Slew and capacitance of the data nets, which the new clock wires do not change.
repair_design -slew_margin 10 -cap_margin 10

lassign [route_touched $cells_before $pins_before $build/5_3_clock_drc.rpt] moved changed
puts $report "eco: $moved cells added, moved or resized, $changed nets routed again"
close $report

write_db $build/5_3_clock.odb
