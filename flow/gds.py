import pya

# The kit's layer map comes from its technology file. LEF paths there count from the DEF's folder, so every
# LEF is named here by its full path.
platform = globals()["platform"]
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + \
    [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + \
    [f"{platform}/lef/{macro}.lef" for macro in ("fakeram7_64x256", "fakeram7_128x64", "fakeram_256x128")]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# CELL LAYOUTS
# The DEF reader draws every cell from its LEF abstract. Those cells are emptied and filled from the kit's
# GDS, which holds the drawn cells under the same names. The vias that the DEF made stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for vt in ("L", "R", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

# Only the top's tree goes out, without the kit cells that the design does not use.
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top.name).copy_tree(top)

# Every cell but the SRAM macros, which the kit ships as abstracts only, must have come with its layout.
empty = [cell.name for cell in stream.each_cell()
         if cell.is_empty() and not cell.name.startswith("fakeram") and cell.name != top.name]
if empty:
    raise RuntimeError(f"cells without layout: {' '.join(sorted(empty)[:10])}")
stream.write(globals()["out"])
print(f"gds: wrote {globals()['out']}")
