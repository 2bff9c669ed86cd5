set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set top $::env(FLOW_TOP)
set macros {fakeram7_64x256 fakeram7_128x64 fakeram_256x128}
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# LEF, read by the floorplan only, since later stages take it from the database
proc read_lefs {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach macro $::macros { read_lef $::platform/lef/$macro.lef }
}

# LIBERTY
# The cells come first, so the SDC is read in their ps and fF. The macros have one typical view for both corners.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro $macros { read_liberty -corner $corner $platform/lib/NLDM/$macro.lib }
}

# Settings that need a linked design, applied by every stage once it has read its netlist or database.
proc apply_settings {} {
    # CELL CHOICE
    # Scan flops and clock gates are placed by the flow's own steps only. Repair may use SLVT, up to the
    # specification's share, unless FLOW_SLVT=0 bars it.
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
    if {[info exists ::env(FLOW_SLVT)] && !$::env(FLOW_SLVT)} {
        set_dont_use {*_ASAP7_75t_SL}
    }

    # PARASITICS
    source $::platform/setRC.tcl
    # The platform's clock estimate is 51 ohm/um, while the tree is routed on M5 at 19.
    set_wire_rc -clock -layer M5
    # The platform gives M8 and M9 no resistance, which stops the grid analysis. These are the extraction rules'.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc read_stage {name} {
    read_db $::build/$name.odb
    apply_settings
}

# Reads a mode's SDC at the top level. A name in it that matches nothing stops the stage.
proc read_constraints {mode} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 [list source constraints/$mode.sdc]} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} { error $message }
    if {[regexp -line {^.*(not found|matches nothing).*$} $log line]} {
        error "constraints/$mode.sdc: $line"
    }
}

# Stops the stage on an unconstrained endpoint, a port without a delay, an unclocked register or a loop.
proc check_constraints {} {
    sta::redirect_string_begin
    check_setup -verbose
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {[string match *Warning* $log]} { error "check_setup found unconstrained or unclocked paths" }
}
