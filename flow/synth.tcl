yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(FLOW_OUT)
set top $::env(FLOW_TOP)
set hierarchical [expr {[info exists ::env(FLOW_SYNTH_HIER)] && $::env(FLOW_SYNTH_HIER)}]

# LIBRARIES
# Synthesis maps at the slow corner to LVT and RVT. LVT comes first, so flops and ties are LVT. ABC reads no
# compressed Liberty, so the views are unpacked into the build folder.
set lib_dir $out_dir/lib
file mkdir $lib_dir
set cell_libs {}
foreach vt {LVT RVT} {
    foreach name [list AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120] {
        set lib $lib_dir/asap7sc7p5t_$name.lib
        exec gzip -dc $platform/lib/NLDM/asap7sc7p5t_$name.lib.gz > $lib
        lappend cell_libs $lib
    }
    lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set seq_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macros {fakeram7_64x256 fakeram7_128x64 fakeram_256x128}
foreach lib $cell_libs { read_liberty -lib $lib }
foreach macro $macros { read_liberty -lib $platform/lib/NLDM/$macro.lib }

# DFFHQx4 has no scan twin, so flops map to DFFHQN for the scan swap. SDF and ICG cells come only from the
# scan swap and the clock gate wrapper.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
# FLOW_SYNTH_XP=1 (the final drop's area recovery) frees the platform's fractional-drive logic cells (*xp*),
# such as NAND2xp5 at two thirds of NAND2x1's area, for mapping. The hold buffers (HB*) stay out of it.
# FLOW_SYNTH_XP=strong bars as well the xp33 cells that have a stronger twin of the same area (INVxp67, and the
# xp5 forms of NAND2, AOI21, OAI21, AOI22 and OAI22).
if {[info exists ::env(FLOW_SYNTH_XP)] && $::env(FLOW_SYNTH_XP) in {1 strong}} {
    set dont_use {*x1p*_ASAP7* HB*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
    if {$::env(FLOW_SYNTH_XP) eq "strong"} {
        lappend dont_use INVxp33_ASAP7* NAND2xp33_ASAP7* AOI21xp33_ASAP7* OAI21xp33_ASAP7* AOI22xp33_ASAP7* OAI22xp33_ASAP7*
    }
}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# ELABORATION
set slang_args [list -D SYNTHESIS --compat=vcs --ignore-assertions --top $top]
foreach define $::env(FLOW_DEFINES) { lappend slang_args -D $define }
foreach macro $macros { lappend slang_args --blackboxed-module $macro }
if {$hierarchical} { lappend slang_args --keep-hierarchy }
read_slang {*}$slang_args {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS
set synth_args [list -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if {$hierarchical} {
    synth {*}$synth_args
} else {
    synth -flatten {*}$synth_args
}
chformal -remove
delete t:\$print
opt -purge

# FLOPS
# Each flop takes the name of the register bit that it holds, so equivalence and scan find it by name.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# LOGIC
# No adder map: ABC builds adders from plain gates, which is faster at this size.
set liberty_args {}
foreach lib $cell_libs { lappend liberty_args -liberty $lib }
set constr $out_dir/abc.constr
set file [open $constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
set abc_script [file dirname [info script]]/abc.script
if {[info exists ::env(FLOW_ABC_SCRIPT)]} {
    set abc_script $::env(FLOW_ABC_SCRIPT)
}
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constr -D 1041.6

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS AND NETLIST
tee -o $out_dir/synth_check.txt check
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args
if {$hierarchical} {
    tee -q -o $out_dir/synth_stat.json stat -json {*}$liberty_args
}
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
