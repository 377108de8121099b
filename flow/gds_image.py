# ==============================================================================
# gds_image.py            Routed layout picture from the GDS
# ==============================================================================

import os

import pya

stage_dir = os.environ["STAGE_DIR"]

# Routing layers by GDS number, lower metals in cool colours and the supply
# straps on M8 and M9 dark
colours = {
    20: 0x4080ff, 30: 0x40c0c0, 40: 0x40c040, 50: 0xe0c000,
    60: 0xff8000, 70: 0xe02020, 80: 0x606060, 90: 0x303030,
}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(os.path.join(stage_dir, "final.gds"), True)
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    number = properties.source_layer
    properties.visible = number in colours and properties.source_datatype == 0
    if properties.visible:
        properties.fill_color = colours[number]
        properties.frame_color = colours[number]
        properties.dither_pattern = 1
    view.set_layer_properties(layers, properties)
    layers.next()
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(stage_dir, "final_layout.png"), 1200, 780)
