# Renders the boxes that picture.tcl wrote: klayout -zz -r picture.py
# -rd boxes=FILE -rd image=PNG
import klayout.db as db
import klayout.lay as lay

colors = {
    "die": 0x000000,
    "macro": 0x8c6bb1,
    "tap": 0xbbbbbb,
    "logic": 0x2b8cbe,
    "buffer": 0x41ab5d,
    "register": 0xe6550d,
    "pin": 0xd7301f,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(colors)}
for line in open(boxes):
    kind, *corners = line.split()
    x1, y1, x2, y2 = (float(value) for value in corners)
    top.shapes(layers[kind]).insert(db.DBox(x1, y1, x2, y2))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for kind, color in colors.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(colors).index(kind)}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if kind == "die" else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(image, 900, int(900 * top.dbbox().height() / top.dbbox().width()))
