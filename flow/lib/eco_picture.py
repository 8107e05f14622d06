# ============================================================================
# eco_picture.py
# Close view of a functional ECO's new cells
# ============================================================================
import os
import re

import pya

results = os.environ["RESULTS"]
block = os.environ["BLOCK"]
margin_um = 25.0

# New cells from the routed DEF
cells = []
with open(os.path.join(results, "6_final.def")) as stream:
    units = 1000
    for line in stream:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"\s*- (eco_\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", line)
        if match:
            cells.append((match.group(1), int(match.group(3)) / units, int(match.group(4)) / units))
if not cells:
    raise SystemExit("eco_picture: no eco_ cell in the DEF")

view = pya.LayoutView()
cell_view = view.load_layout(os.path.join(results, "6_final.gds"), True)
layout = view.cellview(cell_view).layout()
top = layout.top_cell()

# A marker box over each new cell, on a layer of its own
marker = layout.layer(pya.LayerInfo(999, 0, "eco"))
for name, x, y in cells:
    top.shapes(marker).insert(pya.DBox(x - 1.0, y - 1.0, x + 6.0, y + 4.8))

view.add_missing_layers()
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    if properties.source_layer == 999:
        properties.fill_color = 0xffff00
        properties.frame_color = 0xffff00
        properties.dither_pattern = 0
        properties.width = 3
    elif properties.source_layer not in (10, 30):
        properties.visible = False
    view.set_layer_properties(iterator, properties)
    iterator.next()

xs = [x for _, x, _ in cells]
ys = [y for _, _, y in cells]
view.zoom_box(pya.DBox(min(xs) - margin_um, min(ys) - margin_um, max(xs) + margin_um, max(ys) + margin_um))
os.makedirs(os.path.join(results, "pictures"), exist_ok=True)
target = os.path.join(results, "pictures", "6_final_eco.png")
view.save_image(target, 1000, 800)
print("wrote", target, len(cells), "cells")
