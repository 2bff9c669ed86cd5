# Run as: klayout -zz -r flow/picture.py -rd def_file=DEF -rd out=PNG -rd platform=DIR
import glob
import os

import pya

# VIEWS
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False
lefdef.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    + sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef")))
)

# LAYOUT
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

# A placement shows the cells' first metal and the macros' M4 blockages. A routed layout shows the signal
# layers M3 and M4 instead, which carry no supply straps.
shown = tuple(f"{name} " for name in globals().get("layers", "M1,M4").split(","))
for layer in view.each_layer():
    name = layer.source.split("@")[0].upper() + " "
    layer.visible = name.startswith(shown) or "OUTLINE" in name

view.save_image(out, 1000, 520)
