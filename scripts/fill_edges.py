import sys

import klayout.db as db

# Top-level metal inside a partition's outline, against the partition's fill. The top's sign-off
# drc takes the partition as a checked black box, so it does not see the two meet.
if len(sys.argv) != 2:
    print("usage: python3 scripts/fill_edges.py TOP_GDS", file=sys.stderr)
    sys.exit(2)
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("mlc_top")
partition = layout.cell("mlc_bank_lane")
if top is None or partition is None:
    print(f"fill_edges: no mlc_top or mlc_bank_lane cell in {sys.argv[1]}")
    sys.exit(2)
outlines = db.Region()
for instance in top.each_inst():
    if instance.cell_index == partition.cell_index():
        outlines.insert(instance.bbox())
if outlines.count() != 4:
    print(f"fill_edges: {outlines.count()} partition instances, not 4")
    sys.exit(2)

# METAL1 TO METAL5
misses = 0
for name, layer, space in [("Metal1", 8, 0.42), ("Metal2", 10, 0.42), ("Metal3", 30, 0.42),
                           ("Metal4", 50, 0.42), ("Metal5", 67, 0.42)]:
    drawn = layout.find_layer(layer, 0)
    filled = layout.find_layer(layer, 22)
    if drawn is None or filled is None:
        print(f"fill_edges: {name} drawn or fill layer missing")
        sys.exit(2)
    shapes = top.begin_shapes_rec(drawn)
    shapes.unselect_cells([partition.cell_index()])
    wires = db.Region(shapes) & outlines
    fill = db.Region(top.begin_shapes_rec(filled)) & outlines
    overlaps = (wires & fill).count()
    close = wires.separation_check(fill, int(round(space / layout.dbu))).count()
    print(f"{name}: {wires.count()} top shapes inside the outlines, {overlaps} overlap fill, "
          f"{close} closer than {space} um")
    misses += overlaps + close
print(f"FILL EDGES {'PASS' if misses == 0 else 'FAIL'}: {misses} items")
sys.exit(0 if misses == 0 else 1)
