# ==============================================================================
# spare_image.py          Routed layout picture with the spare islands marked
# ==============================================================================

import csv
import os

import pya

stage_dir = os.environ["STAGE_DIR"]

# The routing layers as in gds_image.py, drawn pale so that the islands'
# frames stand out
colours = {
    20: 0xa0c0ff, 30: 0xa0e0e0, 40: 0xa0e0a0, 50: 0xf0e0a0,
    60: 0xffc080, 70: 0xf0a0a0, 80: 0xb0b0b0, 90: 0x909090,
}

layout = pya.Layout()
layout.read(os.path.join(stage_dir, "final.gds"))
top = layout.top_cell()

# Island frames on a layer of their own, 1 um wide, from the island table
marker = layout.layer(pya.LayerInfo(1000, 0, "spare islands"))
with open(os.path.join(stage_dir, "spare_islands.csv")) as source:
    rows = [line for line in source if not line.startswith("#")]
for row in csv.DictReader(rows):
    box = pya.DBox(float(row["x1_um"]), float(row["y1_um"]), float(row["x2_um"]), float(row["y2_um"])).enlarged(1.0, 1.0)
    outer = pya.Region(pya.Box.from_dbox(box.enlarged(1.0, 1.0) * (1.0 / layout.dbu)))
    inner = pya.Region(pya.Box.from_dbox(box * (1.0 / layout.dbu)))
    top.shapes(marker).insert(outer - inner)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).set_cell_name(top.name)
view.add_missing_layers()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    number = properties.source_layer
    if number == 1000:
        properties.visible = True
        properties.fill_color = 0x000000
        properties.frame_color = 0x000000
        properties.dither_pattern = 0
    else:
        properties.visible = number in colours and properties.source_datatype == 0
        if properties.visible:
            properties.fill_color = colours[number]
            properties.frame_color = colours[number]
            properties.dither_pattern = 1
    view.set_layer_properties(layers, properties)
    layers.next()
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(stage_dir, "spare_layout.png"), 1200, 780)
