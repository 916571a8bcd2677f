# Draws the die, macros and standard cells listed by write_boxes.tcl into a PNG
# usage: python layout_picture.py BOXES OUT.png WIDTH
import sys

import klayout.db as db
import klayout.lay as lay

boxes, out, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

picture = db.Layout()
picture.dbu = 0.001
cell = picture.create_cell("picture")
layers = {"die": picture.layer(1, 0), "cell": picture.layer(2, 0), "macro": picture.layer(3, 0)}
for line in open(boxes):
    kind, *corners = line.split()
    if kind in layers:
        x0, y0, x1, y1 = (float(value) for value in corners)
        cell.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
# Each layer is drawn over the ones before it
styles = {"die": (0xffffff, 0x000000), "cell": (0x4a7fd0, 0x4a7fd0), "macro": (0xb0b8c0, 0x303840)}
for kind, (fill, frame) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layers[kind]).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = cell.dbbox()
view.save_image(out, width, max(int(width * box.height() / box.width()), 100))
