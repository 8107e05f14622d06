# ============================================================================
# check_gds.py
# Top cell, outline and merged macros of a level's GDS
# ============================================================================
import os
import re
import sys

import klayout.db as db

block = os.environ["BLOCK"]
gds = os.environ["GDS"]
def_file = os.environ["DEF"]
merged = os.environ.get("MERGED", "").split()

failures = 0


def result(passed, text):
    global failures
    if not passed:
        failures += 1
    print("%-4s  %s" % ("PASS" if passed else "FAIL", text))


# Die from the routed DEF
units = None
die = None
with open(def_file) as stream:
    for line in stream:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        if line.lstrip().startswith("DIEAREA"):
            points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            die = (min(xs), min(ys), max(xs), max(ys))
            break
if units is None or die is None:
    sys.exit("%s: no UNITS or DIEAREA" % def_file)
die_um = tuple(value / units for value in die)

layout = db.Layout()
layout.read(gds)

# One top cell, named after the level
tops = [cell.name for cell in layout.top_cells()]
result(tops == [block], "top cell   %s" % " ".join(tops))

# Its outline is the die
top = layout.cell(block)
if top is None:
    result(False, "outline    no cell %s" % block)
else:
    box = top.dbbox()
    outline = (box.left, box.bottom, box.right, box.top)
    same = all(abs(a - b) < 0.5 * layout.dbu for a, b in zip(outline, die_um))
    result(same, "outline    GDS (%.3f %.3f) (%.3f %.3f), DEF die (%.3f %.3f) (%.3f %.3f)"
           % (outline + die_um))
    if not same:
        for index in layout.layer_indexes():
            layer_box = top.dbbox_per_layer(index)
            if layer_box.empty():
                continue
            margin = 0.5 * layout.dbu
            if (layer_box.left < die_um[0] - margin or layer_box.bottom < die_um[1] - margin
                    or layer_box.right > die_um[2] + margin or layer_box.top > die_um[3] + margin):
                print("      layer %s reaches (%.3f %.3f) (%.3f %.3f)"
                      % (layout.get_info(index), layer_box.left, layer_box.bottom,
                         layer_box.right, layer_box.top))

# SRAMs and partitions drawn in full, never as outlines from LEF
for name in merged:
    cell = layout.cell(name)
    placed = cell is not None and top is not None and any(
        inst.cell.name == name for inst in top.each_inst())
    drawn = cell is not None and cell.child_cells() > 0
    result(placed and drawn, "merged     %s: %s" % (
        name, "placed with %d child cells" % cell.child_cells() if placed and drawn
        else "placed, no layout" if placed else "not placed"))

print("%s gds: %d failed" % (block, failures))
sys.exit(1 if failures else 0)
