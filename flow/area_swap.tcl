# AREA RECOVERY BY FRACTIONAL-DRIVE CELLS
# Sourced by flow/global_route.tcl when FLOW_GRT_XP is set, on the repaired global route with its parasitics.
# The platform bars the kit's fractional-drive cells (*xp*); synthesis with them freed everywhere broke setup (runs:
# Fractional-drive cells in the final drop's synthesis). Here a logic cell is swapped for its fractional-drive
# twin of the same function, pins and threshold (NAND2x1 to NAND2xp5 at two thirds of its area, and the others
# below) only where its output's setup slack at SS is at least `slack` ps and it drives at most `loads` pins. The
# twins are no wider, and keep the cell's origin, so placement stays legal. The swaps then go back, round by
# round on fresh estimates, on every path whose slack is under `margin` ps and that holds a swapped cell, until
# no such path is left; so every path either holds no swapped cell or keeps `margin`. A swapped cell that then
# drives a slew or capacitance miss goes back too.
proc fractional_twins {} {
    return {NAND2x1 NAND2xp5 NOR2x1 NOR2xp33 AOI21x1 AOI21xp5 OAI21x1 OAI21xp5 AOI22x1 AOI22xp5 OAI22x1 OAI22xp5
        AOI211x1 AOI211xp5 NAND3x1 NAND3xp33 NOR3x1 NOR3xp33 XOR2x1 XOR2xp5 XNOR2x1 XNOR2xp5 AOI221x1 AOI221xp5}
}

proc swap_lib_cell {name master} {
    set cells [get_lib_cells -quiet */$master]
    if {![llength $cells]} { error "area_swap: no Liberty cell $master" }
    replace_cell [get_cells $name] [lindex $cells 0]
}

proc swap_fractional_drive {slack margin loads} {
    set twins [fractional_twins]
    set swapped [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^([A-Z0-9]+x[0-9p]+)_ASAP7_75t_(\w+)$} $master -> base vt]} continue
        if {![dict exists $twins $base]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {[[$output getNet] getITermCount] - 1 > $loads} continue
        set pin_slack [get_property [get_pins [$inst getName]/Y] slack_max]
        if {$pin_slack eq "" || $pin_slack < $slack} continue
        dict set swapped [$inst getName] $master
        swap_lib_cell [$inst getName] [dict get $twins $base]_ASAP7_75t_$vt
    }
    set first [dict size $swapped]
    estimate_parasitics -global_routing
    set rounds 0
    while {1} {
        set back {}
        foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 20000 -endpoint_path_count 1] {
            foreach pin [[$path path] pins] {
                set inst [$pin instance]
                if {$inst eq "NULL" || $inst eq ""} continue
                set name [get_full_name $inst]
                if {[dict exists $swapped $name]} { lappend back $name }
            }
        }
        set back [lsort -unique $back]
        if {![llength $back]} break
        incr rounds
        if {$rounds > 40} { error "area_swap: swaps still on paths under $margin ps after 40 rounds" }
        foreach name $back {
            swap_lib_cell $name [dict get $swapped $name]
            dict unset swapped $name
        }
        estimate_parasitics -global_routing
        puts "area_swap: round $rounds, [llength $back] swaps back"
    }
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set back {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)/Y\s} $line -> name] && [dict exists $swapped $name]} { lappend back $name }
    }
    foreach name [lsort -unique $back] {
        swap_lib_cell $name [dict get $swapped $name]
        dict unset swapped $name
    }
    if {[llength $back]} { estimate_parasitics -global_routing }
    puts "area_swap: $first cells swapped, [dict size $swapped] kept after $rounds rounds and [llength [lsort -unique $back]] for slew or capacitance"
    return [dict size $swapped]
}
