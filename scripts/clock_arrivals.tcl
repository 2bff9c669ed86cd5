# Clock arrivals at every register and SRAM clock pin of one stage's database, with the parasitics named by
# ARR_PARASITICS: placement (the tree stage's estimate), global_routing (the global route's), or the path of
# a SPEF extracted from the routed wires. One line a pin: pin, the leaf driver, the leaf driver's input
# arrival, and the pin's late rising arrival at the slow corner (ps), the corner that sets the register skew target. Written to ARR_OUT. Run with the flow's environment:
#   ARR_STAGE=5_2_route ARR_PARASITICS=build/x/5_3_route.spef ARR_OUT=... openroad -exit scripts/clock_arrivals.tcl
source flow/common.tcl
read_stage $::env(ARR_STAGE)
set ::clock_tree_built 1
read_constraints func
set source $::env(ARR_PARASITICS)
if {$source eq "placement" || $source eq "global_routing"} {
    estimate_parasitics -$source
} else {
    if {![file exists $source]} { error "clock_arrivals: no SPEF $source" }
    foreach corner {slow fast} { read_spef -corner $corner $source }
}
set out [open $::env(ARR_OUT) w]
set count 0
set pins [concat [get_pins -of_objects [get_cells -filter "ref_name=~SDF*"] -filter "lib_pin_name==CLK"] \
    [get_pins -of_objects [get_cells -filter "ref_name=~fakeram*"] -filter "lib_pin_name==clk"]]
foreach pin $pins {
    set driver port
    set din NA
    foreach p [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set driver [get_full_name [get_cells -of_objects $p]]
        set input [get_pins -quiet $driver/A]
        if {[llength $input]} { set din [format %.1f [get_property $input arrival_max_rise]] }
    }
    puts $out [format "%s %s %s %.1f" [get_full_name $pin] $driver $din [get_property $pin arrival_max_rise]]
    incr count
}
close $out
puts "clock_arrivals: $count pins written to $::env(ARR_OUT)"
if {$count == 0} { error "clock_arrivals: no clock pins found" }
