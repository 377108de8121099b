# ==============================================================================
# metal_image.py          Trial layout picture with the patch's wires marked
# ==============================================================================
# Run with klayout -zz. Draws the metal-only trial's GDS with the routing
# layers pale, the spare islands framed in black and the wires of the
# patch's nets (flow/metal_shapes.py) in red, each widened to 0.6 um so
# that it shows at the die's scale.
#
# Environment: METAL_DIR, SPARE_DIR

import csv
import os

import pya

metal_dir = os.environ["METAL_DIR"]
spare_dir = os.environ["SPARE_DIR"]

colours = {
    20: 0xa0c0ff, 30: 0xa0e0e0, 40: 0xa0e0a0, 50: 0xf0e0a0,
    60: 0xffc080, 70: 0xf0a0a0, 80: 0xb0b0b0, 90: 0x909090,
}

layout = pya.Layout()
layout.read(os.path.join(metal_dir, "final.gds"))
top = layout.top_cell()
scale = 1.0 / layout.dbu

frames = layout.layer(pya.LayerInfo(1000, 0, "spare islands"))
with open(os.path.join(spare_dir, "spare_islands.csv")) as source:
    rows = [line for line in source if not line.startswith("#")]
for row in csv.DictReader(rows):
    box = pya.DBox(float(row["x1_um"]), float(row["y1_um"]), float(row["x2_um"]), float(row["y2_um"])).enlarged(1.0, 1.0)
    outer = pya.Region(pya.Box.from_dbox(box.enlarged(1.0, 1.0) * scale))
    inner = pya.Region(pya.Box.from_dbox(box * scale))
    top.shapes(frames).insert(outer - inner)

wires = layout.layer(pya.LayerInfo(1001, 0, "patch wires"))
count = 0
with open(os.path.join(metal_dir, "patch_shapes.txt")) as source:
    for line in source:
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        box = pya.DBox(*(float(value) for value in words[1:5])).enlarged(0.3, 0.3)
        top.shapes(wires).insert(pya.Box.from_dbox(box * scale))
        count += 1
if count == 0:
    raise SystemExit("metal_image: FAIL no patch wire shapes")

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
    if number in (1000, 1001):
        properties.visible = True
        properties.fill_color = 0x000000 if number == 1000 else 0xe00000
        properties.frame_color = properties.fill_color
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
view.save_image(os.path.join(metal_dir, "metal_trial_layout.png"), 1200, 780)
print(f"metal_image: {count} patch wire shapes drawn")
