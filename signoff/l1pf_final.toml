include = ["signoff/l1pf.limits.toml", "signoff/power_sources.toml"]
design = "design_final.json"
patience = 4
related_clocks = [["clk", "axi_clk"]]    # axi_clk is clk divided by two outside, edges aligned

# The final drop's build folder; another run is judged with -D build=FOLDER.
[vars]
build = "build/final_flow2"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# HAND-OFF VIEWS
# The final drop's abstract and timing models are committed (make drop-views, then copied to views/l1pf_final)
# and must equal the ones just built from its layout.
[[rebuilt]]
committed = "views/l1pf_final/l1pf_final.lef"
built = "$build/views/l1pf_final.lef"

[[rebuilt]]
committed = "views/l1pf_final/l1pf_final_slow.lib"
built = "$build/views/l1pf_final_slow.lib"

[[rebuilt]]
committed = "views/l1pf_final/l1pf_final_fast.lib"
built = "$build/views/l1pf_final_fast.lib"

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by placement after synthesis"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register port answers OKAY or SLVERR only (Variscite-L1PF interface, AXI4-Lite registers), so bit 0 of each response is always 0"

# FROZEN OUTLINE AND PINS
# The base's floorplan, as flow/floorplan.tcl reads it, under the final drop's design name (make frozen-start;
# only the DESIGN line differs). The macro places are held by scripts/check_frozen_floorplan.py.
[frozen]
start = "flow/l1pf_final_floorplan.def"
keep = ["outline", "pins", "pin_order"]
