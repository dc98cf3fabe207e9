"""Draw one supply tap group of the top's GDS on TopMetal1, TopVia2 and TopMetal2."""

import sys

import klayout.db as db
import klayout.lay as lay

gds_file, top, x, y, png = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
half = 70.0

layout = db.Layout()
layout.read(gds_file)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(layout.cell(top).cell_index(), index)

# GDS numbers of the kit's layer table, datatype 0
for number, color, pattern in ((126, 0x3060ff, 1), (133, 0x000000, 0), (134, 0xff6020, 2)):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = pattern
    props.width = 1
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_box(db.DBox(x - half, y - half, x + half, y + half))
view.save_image(png, 700, 700)
print(f"TAP-PICTURE {png}: {top} at {x} {y}")
