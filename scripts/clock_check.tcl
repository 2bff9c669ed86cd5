source flow/common.tcl
read_stage $::env(FLOW_STAGE)
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# INSERTION AND SKEW BY DOMAIN
# Latencies are those of each register's active edge, midway between early and late, as the port budgets use.
set failures 0
set means {}
foreach clock {clk axi_clk} {
    lassign [::clock_arrival::measure $clock] name pins corner_means
    if {![dict size $pins]} {
        puts "clocks: FAIL $clock reaches no register through a built tree"
        incr failures
        continue
    }
    foreach corner {slow fast} {
        set times {}
        dict for {pin corners} $pins { lappend times [dict get $corners $corner] }
        set low [sta::time_sta_ui [tcl::mathfunc::min {*}$times]]
        set high [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]
        set mean [sta::time_sta_ui [dict get $corner_means $corner]]
        dict set means $clock $corner $mean
        puts [format "clocks: %-7s %-4s %5d registers, insertion %.1f to %.1f ps, mean %.1f, skew %.1f" \
            $clock $corner [llength $times] $low $high $mean [expr {$high - $low}]]
    }
}

# The axi_clk root is delayed to land within 30 ps of clk's mean insertion at every corner.
if {[dict exists $means axi_clk] && [dict exists $means clk]} {
    foreach corner {slow fast} {
        set gap [expr {[dict get $means axi_clk $corner] - [dict get $means clk $corner]}]
        puts [format "clocks: axi_clk mean minus clk mean at %s: %.1f ps" $corner $gap]
        if {abs($gap) > 30.0} {
            puts "clocks: FAIL the gap at $corner is over 30 ps"
            incr failures
        }
    }
}
if {$failures} { error "clocks: FAIL, $failures findings" }
puts "clocks: PASS"
