import json
import os
import sys

stat = json.load(open(os.path.join(os.path.dirname(sys.argv[1]), "synth_stat.json")))
modules = stat["modules"]
names = {name.lstrip("\\"): data for name, data in modules.items()}


# Cells and area of a module with everything below it, macros counted as cells without area.
def total(name):
    data = names[name]
    cells, area = 0, 0.0
    for cell_type, count in data.get("num_cells_by_type", {}).items():
        child = cell_type.lstrip("\\")
        if child in names:
            child_cells, child_area = total(child)
            cells += count * child_cells
            area += count * child_area
        else:
            cells += count
    area += float(data.get("area", 0.0)) - sum(
        count * total(child.lstrip("\\"))[1] for child, count in data.get("num_cells_by_type", {}).items()
        if child.lstrip("\\") in names)
    return cells, area


top = stat.get("top") or os.environ.get("FLOW_TOP", "l1pf")
top = top.lstrip("\\")
print(f"{'instance':18} {'module':20} {'cells':>8} {'area um2':>10}")
for child, count in sorted(names[top].get("num_cells_by_type", {}).items()):
    child = child.lstrip("\\")
    if child in names:
        cells, area = total(child)
        module, _, path = child.partition("$")
        instance = path.rsplit(".", 1)[-1] if path else f"{count} x"
        print(f"{instance:18} {module:20} {cells * count:8d} {area * count:10.1f}")
cells, area = total(top)
print(f"{'all':18} {top:20} {cells:8d} {area:10.1f}")
