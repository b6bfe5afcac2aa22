# Draws a placed or routed DEF with its LEF views, or a GDS, into a small PNG for the run records.
# Usage: klayout -zz -r scripts/layout_picture.py -rd def_file=X.def -rd lefs="a.lef b.lef" -rd png=X.png [-rd width=800]
#        klayout -zz -r scripts/layout_picture.py -rd gds_file=X.gds -rd png=X.png [-rd width=800]
import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
layout = db.Layout()
gds = globals().get("gds_file")
if gds:
    layout.read(gds)
else:
    options = db.LoadLayoutOptions()
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.produce_cell_outlines = True
    layout.read(def_file, options)
view.show_layout(layout, True)
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()

# LAYERS
# From a DEF: cells as outlines, macros filled, metal faint. From a GDS, where every cell is
# drawn in full: active area, Metal5 (mostly the routing over the logic) and the TopMetal1 straps,
# so that the partitions' contents, the SRAMs and the grid read at 800 pixels.
gds_layers = {(1, 0): 0xFF30A050, (67, 0): 0xFF4060C0, (126, 0): 0xFFC08030}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    index = iterator.current().layer_index()
    info = layout.get_info(index) if index >= 0 else None
    properties.dither_pattern = 1
    properties.transparent = True
    if gds:
        key = (info.layer, info.datatype) if info is not None else None
        properties.visible = key in gds_layers
        if key in gds_layers:
            properties.fill_color = gds_layers[key]
            properties.frame_color = gds_layers[key]
            properties.dither_pattern = 0 if key == (1, 0) else 1
    else:
        name = info.name if info is not None else ""
        if "OUTLINE" in name.upper() or "PR_BOUNDARY" in name.upper():
            properties.fill_color = 0x4060A0
            properties.frame_color = 0x203050
            properties.dither_pattern = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()

width = int(globals().get("width", 800))
box = layout.top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"wrote {png} ({width} x {height})")
