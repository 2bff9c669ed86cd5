import pya

# The kit's layer map comes from its technology file. LEF paths there count from the DEF's folder, so every
# LEF and cell GDS is named here by its full path.
platform = globals()["platform"]
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + \
    [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + \
    [f"{platform}/lef/{macro}.lef" for macro in ("fakeram7_64x256", "fakeram7_128x64", "fakeram_256x128")]
config.macro_layout_files = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")]
config.macro_resolution_mode = 1
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)

# Every cell but the SRAM macros, which the kit ships as abstracts only, must have come with its layout.
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not cell.name.startswith("fakeram") and cell.name != layout.top_cell().name]
if empty:
    raise RuntimeError(f"cells without layout: {' '.join(sorted(empty)[:10])}")
layout.write(globals()["out"])
print(f"gds: wrote {globals()['out']}")
