"""Picture of a level's GDS, routing layers only: layout_picture.py GDS PNG [WIDTH]"""
import os
import sys

import klayout.db as kdb
import klayout.lay as lay

gds, png = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

# M2 to M6 drawing layers of the platform's map
shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0)}

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp"))
view.set_config("grid-visible", "false")
view.max_hier()
for layer in view.each_layer():
    layer.visible = (layer.source_layer, layer.source_datatype) in shown

box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, width, height)
print(f"layout_picture: {png}, {width} x {height} px")
