source flow/common.tcl
read_stage 2_2_scan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 and M6 straps over the rows, M7 to M9 straps above everything. The supply enters on M9.
# M8 and M9 carry no signals, and most of the drop lay in them: at 1.6 um every 20 um the 528-row base
# dropped 4.46% on VDD, and straps of 2 um (the layers' widest) every 10 um halved the drop in a trial on
# the same layout.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 10.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays from M6 up break the deck's cut spacing (V6) and the GDS wires (V8).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# M5 straps cross each macro's M4 supply pins and meet the core grid's M6 above.
define_pdn_grid -name macros -macro -cells $macros -voltage_domains Core -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
# An unconnected supply shape or pin stops the stage.
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -error_file $build/2_3_pdn_$net.rpt]} { error "the $net grid is not in one piece" }
}

write_db $build/2_3_pdn.odb
