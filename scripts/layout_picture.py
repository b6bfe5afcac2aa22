# Draws a placed or routed DEF with its LEF views into a small PNG for the run records.
# Usage: klayout -zz -r scripts/layout_picture.py -rd def_file=X.def -rd lefs="a.lef b.lef" -rd png=X.png [-rd width=800]
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True

view = lay.LayoutView()
layout = db.Layout()
layout.read(def_file, options)
index = view.show_layout(layout, False)
view.max_hier()
view.zoom_fit()

# Cells as outlines, macros filled, metal faint, so the floorplan reads at a glance.
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
    name = info.name if info is not None else ""
    properties.dither_pattern = 1
    properties.transparent = True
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
