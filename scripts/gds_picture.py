# Draws a GDS with its metal layers into a PNG, for the README and docs
# usage: python gds_picture.py LAYOUT.gds OUT.png WIDTH
import sys

import klayout.db as db
import klayout.lay as lay

gds, out, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# ASAP7 GDS layers M2 to M6, where the signals run. M1 is mostly inside
# the cells, and the supply straps on M7 to M9 would cover everything.
metals = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60}
colors = {"M2": 0x3c8dd0, "M3": 0x40b0a0, "M4": 0x70c050, "M5": 0xd0c040, "M6": 0xe08030}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, False)
view.clear_layers()
for name, number in metals.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colors[name]
    properties.frame_color = colors[name]
    properties.dither_pattern = 5
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
view.save_image(out, width, max(int(width * box.height() / box.width()), 100))
