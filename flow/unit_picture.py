# Run as: klayout -zz -r flow/unit_picture.py -rd dump=TXT -rd out=PNG [-rd path=TXT]
import pya

COLOURS = {
    "u_lookup": "#e6194b", "u_stream_table": "#3cb44b", "u_deliver": "#4363d8", "u_line_store": "#f58231",
    "u_train": "#911eb4", "u_stride": "#42d4f4", "u_markov": "#f032e6", "u_filter": "#bfef45",
    "u_issue": "#fabed4", "u_fill": "#469990", "u_inval": "#9a6324", "u_axi": "#800000", "u_regs": "#aaffc3",
    "top": "#000075", "other-registers": "#dddddd",
    "stream-0": "#e6194b", "stream-1": "#3cb44b", "stream-2": "#4363d8", "stream-3": "#f58231",
    "stream-4": "#911eb4", "stream-5": "#42d4f4", "stream-6": "#f032e6", "stream-7": "#bfef45",
    "stream-8": "#fabed4", "stream-9": "#469990", "stream-10": "#9a6324", "stream-11": "#800000", "clock-tree": "#000000", "unlabelled": "#cccccc", "macro": "#a9a9a9", "path": "#ff0000",
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("l1pf")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


def box(x0, y0, x1, y1):
    return pya.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000))


width = height = 0.0
counts = {}
with open(dump) as source:
    for line in source:
        fields = line.split()
        if fields[0] == "die":
            width, height = float(fields[1]), float(fields[2])
            top.shapes(layer("outline")).insert(box(0, 0, width, height))
            continue
        kind, unit, name = fields[:3]
        x0, y0, x1, y1 = map(float, fields[3:7])
        if kind == "macro":
            top.shapes(layer("macro")).insert(box(x0, y0, x1, y1))
            label = name.replace(".u_macro", "").replace("u_", "")
            text = pya.Text(label, pya.Trans(pya.Trans.R90, round((x0 + x1) * 500), round(y0 * 1000 + 2000)))
            text.size = 2500
            top.shapes(layer("labels")).insert(text)
        else:
            top.shapes(layer(unit)).insert(box(x0, y0, x1, y1))
            counts[unit] = counts.get(unit, 0) + 1

# An optional path is a list of points, drawn as a line of 0.6 um.
if "path" in globals() and path:
    with open(path) as source:
        points = [pya.Point(round(float(x) * 1000), round(float(y) * 1000)) for x, y in (l.split() for l in source)]
    if len(points) > 1:
        top.shapes(layer("path")).insert(pya.Path(points, 600))

# LEGEND
# One swatch a unit, east of the die, with its cell count.
row = 0
for unit in COLOURS:
    if unit not in counts:
        continue
    y = height - 6 - row * 7
    top.shapes(layer(unit)).insert(box(width + 4, y, width + 9, y + 5))
    text = pya.Text(f"{unit} ({counts[unit]})", pya.Trans(round((width + 11) * 1000), round(y * 1000)))
    text.size = 3500
    top.shapes(layer("labels")).insert(text)
    row += 1

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("default-text-size", "3.5")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "l1pf"
for name, number in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1 if False else list(layers).index(name) + 1}/0@1"
    colour = COLOURS.get(name, "#000000")
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if name not in ("outline", "macro") else (1 if name == "outline" else 0)
    if name == "outline":
        properties.fill_color = 0xffffff
        properties.frame_color = 0x000000
    if name == "labels":
        properties.frame_color = 0x000000
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(-2, -2, width + 75, height + 2))
view.save_image(out, 1600, 720)
