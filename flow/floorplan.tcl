source flow/common.tcl

read_lefs
read_verilog $build/1_synth.v
link_design $top
apply_settings

# OUTLINE
# The routed base holds 10,553 um2 of cells and taps, and the final drop is taken as 8% more. With 18,544 um2
# of macros, the specification's 54% at the final drop gives a 2:1 core of 522 rows (281.88 x 140.94 um), so
# the base sits near 50%. The die adds 1.08 um north and south and 2.16 um east and west, and stays within the
# specification's 41,000 um2.
set row_height 0.27
set core_rows 522
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {2 * $core_height}]
set margin_y 1.08
set margin_x [expr {2 * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set frozen_def [expr {[info exists ::env(FLOW_FLOORPLAN_DEF)] ? $::env(FLOW_FLOORPLAN_DEF) : ""}]
if {$frozen_def eq ""} {
    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
} else {
    # The final drop takes die, rows, pins and macro places from the base's floorplan, all fixed. The DEF's
    # tracks are dropped, so that the grid comes from the platform's script as in the base.
    read_def -floorplan_initialize $frozen_def
    foreach grid [[ord::get_db_block] getTrackGrids] { odb::dbTrackGrid_destroy $grid }
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getFirstPinPlacementStatus] ne "FIRM"} { error "port [$bterm getName] is not fixed by $frozen_def" }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
            error "macro [$inst getName] is not fixed by $frozen_def"
        }
    }
}
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]

# MACROS BY ROLE
set markov {}
set data {}
set stride {}
set check {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^u_markov\.u_bank(\d)\.u_macro$} $name -> index]} {
        dict set markov $index $name
    } elseif {[regexp {^u_line_store\.u_data(\d)\.u_macro$} $name -> index]} {
        dict set data $index $name
    } elseif {[regexp {^u_stride\.u_bank(\d)\.u_macro$} $name -> index]} {
        dict set stride $index $name
    } elseif {$name eq "u_line_store.u_check.u_macro"} {
        set check $name
    } else {
        error "macro $name has no place in the floorplan"
    }
}
if {[dict size $markov] != 8 || [dict size $data] != 4 || [dict size $stride] != 2 || $check eq ""} {
    error "expected 8 Markov banks, 4 data macros, 2 stride banks and the check-bit macro"
}

# The base places its macros and the final drop keeps the places read above.
if {$frozen_def eq ""} {
    proc macro_size {name} {
        set master [[[ord::get_db_block] findInst $name] getMaster]
        return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
    }

    # Places a macro by its lower-left corner in core coordinates, and fixes it. The corner goes to the M4 track
    # grid (0.048 um) that keeps the macro inside the core, so place_macro moves no pin off its track.
    proc place_in_core {name x y orientation} {
        global margin_x margin_y core_height
        lassign [macro_size $name] width height
        set y [expr {$margin_y + $y}]
        if {$y + $height > $margin_y + $core_height - 1e-6} {
            set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
        } else {
            set y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
        }
        place_macro -macro_name $name -location [list [expr {$margin_x + $x}] $y] -orientation $orientation
        [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    }

    # MARKOV ROW
    # Four facing pairs across the north-east, tops on the core edge. The west bank of each pair is mirrored so
    # that both pin edges face the pair's channel, and the clock and address pins stay at the top of each edge.
    lassign [macro_size [dict get $markov 0]] markov_width markov_height
    set markov_channel 10.0
    set pair_width [expr {2 * $markov_width + $markov_channel}]
    set markov_x [expr {$core_width - 4 * $pair_width}]
    set markov_y [expr {$core_height - $markov_height}]
    for {set pair 0} {$pair < 4} {incr pair} {
        set x [expr {$markov_x + $pair * $pair_width}]
        place_in_core [dict get $markov [expr {2 * $pair}]] $x $markov_y MY
        place_in_core [dict get $markov [expr {2 * $pair + 1}]] [expr {$x + $markov_width + $markov_channel}] $markov_y R0
    }

    # LINE STORE
    # Two columns of two data macros, the east column against the Markov row and the west one against the core
    # edge. Their pin edges face a channel of about 45 um that holds the write fan-out, the read mux and the
    # check-bit logic. A 12 um channel left the trial global route with over 4,000 horizontal overflows there,
    # since some 2,000 macro pins open into it. Beats 0 and 1 of even lines sit in the west column.
    lassign [macro_size [dict get $data 0]] data_width data_height
    lassign [macro_size $check] check_width check_height
    # Stacked macros stand 1.08 um (four rows) apart. Abutted, the lowest M4 pin of the upper macro lay beside
    # the lower one's blockage, and the closure run's detailed route kept 4 spacing markers there through 64
    # passes. Rows within the 1 um keep-out are cut, so the gap holds wires only.
    set stack_gap 1.08
    set east_column_x [expr {$markov_x - $data_width}]
    set west_column_x 0.0
    set column_y [expr {ceil($check_height / $row_height) * $row_height + $stack_gap}]
    set upper_y [expr {$column_y + $data_height + $stack_gap}]
    place_in_core [dict get $data 0] $west_column_x $column_y MY
    place_in_core [dict get $data 1] $west_column_x $upper_y MY
    place_in_core [dict get $data 2] $east_column_x $column_y R0
    place_in_core [dict get $data 3] $east_column_x $upper_y R0

    # The check-bit macro stands under the west column, its pin edge in line with the column's.
    place_in_core $check [expr {$west_column_x + $data_width - $check_width}] 0 MY

    # STRIDE BANKS
    # South-east corner, flush with the east edge, pins facing west toward the training logic.
    lassign [macro_size [dict get $stride 0]] stride_width stride_height
    place_in_core [dict get $stride 0] [expr {$core_width - $stride_width}] 0 R0
    place_in_core [dict get $stride 1] [expr {$core_width - $stride_width}] [expr {$stride_height + $stack_gap}] R0

    # A gap under 4 um between the stride banks and the Markov row would only hold slivers of rows, so it is blocked.
    set stride_top [expr {2 * $stride_height + $stack_gap}]
    if {$markov_y - $stride_top < 4.0} {
        odb::dbBlockage_create $block \
            [ord::microns_to_dbu [expr {$margin_x + $core_width - $stride_width - 1.0}]] \
            [ord::microns_to_dbu [expr {$margin_y + $stride_top}]] \
            [ord::microns_to_dbu [expr {$margin_x + $core_width}]] \
            [ord::microns_to_dbu [expr {$margin_y + $markov_y}]]
    }
}

# ROWS AND TAPS
# Rows keep 1 um from every macro edge that faces logic.
set keep_out 1.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $keep_out -halo_width_y $keep_out

# Every row, the short ones in the macro channels too, must hold a tap. A row that tapcell left bare gets
# one at its west end.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tapped [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach x [dict get $tapped [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { set found 1; break }
        }
    }
    if {$found} continue
    set tap [odb::dbInst_create $block $tap_master "TAP_ROW_[incr added]"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus LOCKED
}
puts "floorplan: [llength [$block getRows]] rows, $added taps added to bare rows"

# PINS
# The final drop keeps the pins read from the DEF.
if {$frozen_def eq ""} {
    # Pins sit on the tracks of M5 (north and south) and M4 (west), spread evenly over each group's span.
    # Spans are in core coordinates, west to east or south to north.
    proc ports {patterns} {
        set found {}
        foreach pattern $patterns {
            set bits {}
            foreach bterm [[ord::get_db_block] getBTerms] {
                set name [$bterm getName]
                if {[string match $pattern $name]} {
                    regexp {\[(\d+)\]$} $name -> index
                    if {![info exists index]} { set index 0 }
                    lappend bits [list $index $name]
                    unset index
                }
            }
            if {![llength $bits]} { error "no port matches $pattern" }
            foreach bit [lsort -integer -index 0 $bits] { lappend found [lindex $bit 1] }
        }
        return $found
    }

    proc place_group {edge from to patterns} {
        global margin_x margin_y die_width die_height
        set names [ports $patterns]
        set count [llength $names]
        set step [expr {($to - $from) / max(1, $count - 1)}]
        if {$step < 0.144} { error "pins of $patterns are too close ($step um)" }
        set position $from
        foreach name $names {
            if {$edge eq "west"} {
                set y [expr {0.012 + round(($margin_y + $position - 0.012) / 0.048) * 0.048}]
                place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.192 0.024} -force_to_die_boundary
            } else {
                set x [expr {0.012 + round(($margin_x + $position - 0.012) / 0.048) * 0.048}]
                set y [expr {$edge eq "south" ? 0 : $die_height}]
                place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
            }
            set position [expr {$position + $step}]
        }
    }

    # South: L1 fill under the line store, lookups and the clock at the centre, training to the east.
    set centre [expr {$core_width / 2}]
    place_group south 40.0 [expr {$centre - 12.0}] {fill_valid fill_beat fill_error fill_line* fill_data*}
    place_group south [expr {$centre - 11.0}] [expr {$centre - 1.0}] {lookup0_valid lookup0_line* lookup0_resp_valid lookup0_resp_hit}
    place_group south [expr {$centre - 0.25}] [expr {$centre + 0.25}] {clk rst_n}
    place_group south [expr {$centre + 1.0}] [expr {$centre + 11.0}] {lookup1_valid lookup1_line* lookup1_resp_valid lookup1_resp_hit}
    place_group south [expr {$centre + 40.0}] [expr {$core_width - $stride_width - 8.0}] {train_valid train_ready train_pc* train_line*}

    # North: only the band over the line store has no macro under its edge, so it takes both L2 groups. Fill
    # comes first, over the west column and the channel, then requests, invalidations and feedback over the east
    # column. Over the first Markov pair they crowded the 10 um pin channel of that pair.
    place_group north 4.0 66.0 {l2_fill_valid l2_fill_ready l2_fill_id* l2_fill_beat l2_fill_data*}
    place_group north 68.0 [expr {$markov_x - 4.0}] {l2_req_valid l2_req_ready l2_req_id* l2_req_stream* l2_req_line* l2_inval_valid l2_inval_line* l2_evict_valid l2_evict_stream* mc_pressure*}

    # West: no pin beside the west column. The AXI port sits low beside the south band, test ports high.
    set column_top [expr {$upper_y + $data_height}]
    place_group west 1.0 [expr {$column_y - 1.0}] {axi_clk axi_rst_n axi_aw* axi_w* axi_b* axi_ar* axi_r*}
    place_group west [expr {$column_top + 1.5}] [expr {$core_height - 1.0}] {scan_en scan_in* scan_out*}
}

write_db $build/2_1_floorplan.odb
