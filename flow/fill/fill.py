import sys
import time

import klayout.db as db

# ARGUMENTS
# Run as klayout -zz -r fill.py -rd in=... -rd out=... -rd top=..., or with the klayout module
# as python3 fill.py in=... out=... top=... [top_metal=...]. It runs on one thread.
options = {name: globals()[name] for name in
           ("in", "out", "top", "top_metal", "band_layer", "band_pitch", "band_start", "band_height")
           if name in globals()}


def fail(message):
    print(f"fill: {message}", file=sys.stderr)
    sys.exit(1)


for argument in sys.argv[1:]:
    if "=" in argument:
        name, value = argument.split("=", 1)
        options[name] = value
for name in ("in", "out", "top"):
    if not options.get(name):
        fail(f"missing option {name}")

start = time.time()
layout = db.Layout()
layout.read(options["in"])
top = layout.cell(options["top"])
if top is None:
    fail(f"no cell {options['top']} in {options['in']}")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer_region(layer, datatype, within=None):
    index = layout.find_layer(layer, datatype)
    region = db.Region()
    if index is None:
        return region
    shapes = top.begin_shapes_rec(index)
    if within is not None:
        shapes.region = within
        shapes.overlapping = True
    else:
        # A block's outline is kept out whole on each layer it uses, so its shapes are not read.
        shapes.unselect_cells(block_cells)
    region.insert(shapes)
    return region


def layers_region(pairs, within=None):
    region = db.Region()
    for layer, datatype in pairs:
        region += layer_region(layer, datatype, within)
    return region.merged()


# OUTLINES
# The density deck takes the layout's extent as the chip, since no cell draws prBoundary 189/0.
die = top.bbox()
die_region = db.Region(die)

cell_outlines = db.Region()
blocks = []
for instance in top.each_inst():
    child = layout.cell(instance.cell_index)
    if child.name.lower().startswith("via"):
        continue
    cell_outlines.insert(instance.bbox())
    if not child.name.startswith("sg13g2_"):
        blocks.append((child, instance.bbox()))
cell_outlines.merge()
block_cells = sorted(set(child.cell_index() for child, box in blocks))


def used_layers(cell):
    used = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not cell.begin_shapes_rec(index).at_end():
            used.add(info.layer)
    return used


block_layers = {}
for child, box in blocks:
    if child.name not in block_layers:
        block_layers[child.name] = used_layers(child)
print(f"fill: {top.name} {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, "
      f"blocks {sorted(set(child.name for child, box in blocks))}")


def block_keepout(layer, space):
    region = db.Region()
    for child, box in blocks:
        if layer in block_layers[child.name]:
            region.insert(box)
    return region.sized(um(space))


# PATTERNS
# Boxes are placed in passes from large to small, each in what the passes before it left.
# Metal2 keeps the least space to its wires that still meets the global density of 35 percent,
# since its wires cover only 14 percent of the partition.
SIGNAL_METAL = [(5.0, 5.0), (5.0, 1.0), (1.0, 5.0), (2.0, 2.0), (1.0, 1.0)]
metals = [
    # name, layer, space to drawn, space between fill, boxes
    ("Metal1", 8, 0.42, 0.6, [(4.0, 4.0), (4.0, 2.0), (2.0, 2.0), (1.0, 1.0)]),
    ("Metal2", 10, 0.45, 0.45, SIGNAL_METAL),
    ("Metal3", 30, 0.5, 0.5, SIGNAL_METAL),
    ("Metal4", 50, 0.5, 0.5, SIGNAL_METAL),
    ("Metal5", 67, 0.5, 0.5, SIGNAL_METAL),
    ("TopMetal1", 126, 3.0, 3.5, [(8.0, 8.0), (5.0, 5.0)]),
    ("TopMetal2", 134, 3.0, 3.5, [(8.0, 8.0), (5.0, 5.0)]),
]
# The partition stops at TopMetal1, since the top routes TopMetal2 over it and fills it there.
top_metal = options.get("top_metal", "TopMetal2")
names = [metal[0] for metal in metals]
if top_metal not in names:
    fail(f"top_metal {top_metal} is none of {', '.join(names)}")
metals = metals[:names.index(top_metal) + 1]
FILL = 22
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)


def fill_boxes(region, passes, space, name):
    placed = db.Region()
    remaining = region
    for width, height in passes:
        step_x = width + space
        step_y = height + space
        if remaining.is_empty():
            break
        pattern = layout.create_cell(f"fill_{name}_{width}x{height}")
        pattern.shapes(scratch_layer).insert(db.Box(0, 0, um(width), um(height)))
        work = layout.create_cell(f"fill_{name}_{width}x{height}_work")
        left = db.Region()
        unfilled = db.Region()
        work.fill_region(remaining, pattern.cell_index(), db.Box(0, 0, um(width), um(height)),
                         db.Vector(um(step_x), 0), db.Vector(0, um(step_y)), None,
                         left, db.Vector(um(space), um(space)), unfilled)
        boxes = db.Region()
        boxes.insert(work.begin_shapes_rec(scratch_layer))
        placed += boxes
        remaining = left + unfilled
        layout.delete_cell(work.cell_index())
        layout.delete_cell(pattern.cell_index())
    # Boxes of neighbouring open polygons are aligned each to its own polygon and can come closer
    # than the space across a keep-out corner. Both boxes of such a pair are dropped.
    close = placed.space_check(um(space)).polygons(1)
    return placed.not_interacting(close)


# PARENT STRAPS
# Bands across the whole width, one a pitch, where the parent's straps will cross the layout.
def parent_bands(space):
    try:
        pitch = float(options["band_pitch"])
        start = float(options["band_start"])
        height = float(options["band_height"])
    except (KeyError, ValueError):
        fail("band_layer needs band_pitch, band_start and band_height in um")
    bands = db.Region()
    bottom = start
    while bottom - space < die.top * dbu:
        bands.insert(db.Box(die.left, um(bottom - space), die.right, um(bottom + height + space)))
        bottom += pitch
    return bands


scratch_layer = layout.layer(db.LayerInfo(1000, 0))
added = {}

# BACK END
# The parent's wires reach the block's pins up to 8 um inside the outline, where the parent's
# own drc can't see the block's fill. Fill keeps 10 um from the die edge.
EDGE_KEEPOUT = 10.0
for name, layer, space, fill_space, passes in metals:
    began = time.time()
    inner = die_region.sized(-um(max(fill_space, EDGE_KEEPOUT)))
    keepout = layers_region([(layer, 0), (layer, 2)]).sized(um(space))
    keepout += layers_region([(layer, 23), NO_METAL_FILL])
    keepout += layers_region([TRANS]).sized(um(4.9 if layer >= 126 else 1.0))
    keepout += block_keepout(layer, space)
    if name == options.get("band_layer"):
        keepout += parent_bands(4.9)
    allowed = inner - keepout
    print(f"fill: {name} open {allowed.area() * dbu * dbu:.0f} um2", flush=True)
    boxes = fill_boxes(allowed, passes, fill_space, name)
    top.shapes(layout.layer(layer, FILL)).insert(boxes)
    added[name] = boxes.area() * dbu * dbu
    print(f"fill: {name} {boxes.count()} boxes, {added[name]:.0f} um2, {time.time() - began:.0f} s",
          flush=True)

# FRONT END
# No Activ or GatPoly fill over any cell: the rows are full of cells, so front-end fill goes
# only into the die margin, the macro halos and the channels, and the rows count by the cells'
# own Activ and GatPoly.
began = time.time()
free = die_region.sized(-um(1.0)) - cell_outlines
near = free.sized(um(2.0))
nwell = layers_region([(31, 0), (32, 0)], near)
activ = layers_region([(1, 0), (1, 2), (1, 20)], near)
poly = layers_region([(5, 0), (5, 2)], near)
contact = layers_region([(6, 0)], near)
pwell_block = layers_region([(46, 21)], near)
trans = layers_region([TRANS], near)
implant = layers_region([(14, 0), (7, 21), (28, 0)], near)

activ_keepout = (nwell.sized(um(1.0)) + activ.sized(um(0.42)) + (poly + contact).sized(um(1.1))
                 + trans.sized(um(1.0)) + pwell_block.sized(um(1.5)) + layers_region([(1, 23)], near))
activ_fill = fill_boxes(free - activ_keepout, [(5.0, 5.0), (2.5, 2.5), (1.2, 1.2)], 1.0,
                        "Activ")
top.shapes(layout.layer(1, FILL)).insert(activ_fill)
added["Activ"] = activ_fill.area() * dbu * dbu

poly_keepout = ((nwell + activ + poly + contact + implant + activ_fill + trans).sized(um(1.1))
                + layers_region([(5, 23)], near))
poly_fill = fill_boxes(free - poly_keepout, [(5.0, 1.4), (1.4, 1.4)], 1.0, "GatPoly")
top.shapes(layout.layer(5, FILL)).insert(poly_fill)
added["GatPoly"] = poly_fill.area() * dbu * dbu
print(f"fill: Activ {activ_fill.count()} boxes, {added['Activ']:.0f} um2, "
      f"GatPoly {poly_fill.count()} boxes, {added['GatPoly']:.0f} um2, {time.time() - began:.0f} s",
      flush=True)

# WRITE
layout.delete_layer(scratch_layer)
layout.write(options["out"])
area = die.area() * dbu * dbu
print("fill: added density " + ", ".join(f"{name} {100 * value / area:.2f}%"
                                           for name, value in added.items()))
print(f"fill: wrote {options['out']} in {time.time() - start:.0f} s")
