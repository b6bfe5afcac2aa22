"""Writes the metal fill of a GDS's top cell (datatype 22) as boxes in um, one a line:
LAYER XMIN YMIN XMAX YMAX. Used by scripts/fill_timing.sh and flow/eco/fill_parasitics.sh.
Run as python3 fill_boxes.py GDS TOP OUT; fails when a fill shape is not a box or no fill is
found."""
import sys

import klayout.db as db

LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1",
          134: "TopMetal2"}

if len(sys.argv) != 4:
    sys.exit("usage: fill_boxes.py GDS TOP OUT")
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell(sys.argv[2])
if top is None:
    sys.exit(f"no cell {sys.argv[2]} in {sys.argv[1]}")
count = 0
with open(sys.argv[3], "w") as boxes:
    for layer, name in LAYERS.items():
        index = layout.find_layer(layer, 22)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if not shape.is_box():
                sys.exit(f"not a box on {layer}/22: {shape}")
            box = shape.dbox
            boxes.write(f"{name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")
            count += 1
print(f"{count} fill boxes")
sys.exit(0 if count else 1)
