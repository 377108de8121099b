# ==============================================================================
# images.py               Placed picture coloured by unit
# ==============================================================================

import os

import pya

stage_dir = os.environ["STAGE_DIR"]

# ------------------------------------------------------------------------------
# Boxes by unit
# ------------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("pfe")
layers = {}
die = None
with open(os.path.join(stage_dir, "unit_boxes.txt")) as boxes:
    for line in boxes:
        fields = line.split()
        if fields[0] == "die":
            die = (float(fields[1]), float(fields[2]))
            continue
        unit = fields[0]
        if unit.startswith("g_bank"):
            unit = "half" + unit[-2]
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        x0, y0, x1, y1 = (float(value) for value in fields[1:5])
        top.shapes(layers[unit]).insert(pya.DBox(x0, y0, x1, y1))
outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(pya.DPath([pya.DPoint(0, 0), pya.DPoint(die[0], 0), pya.DPoint(die[0], die[1]),
                                      pya.DPoint(0, die[1]), pya.DPoint(0, 0)], 0.5))

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# Macros grey, summary pipelines of the west half blue and of the east half
# green, the spine units in warm colours
colours = {
    "macro": 0x808080, "half0": 0x3060d0, "half1": 0x30a040,
    "u_tracker": 0xd03030, "u_return": 0xe08020, "u_registers": 0x9040c0, "u_cdc": 0x9040c0,
    "g_crossbar[0]": 0x20b0b0, "g_crossbar[1]": 0x20b0b0,
    "g_ingress[0]": 0xc0a000, "g_ingress[1]": 0xc0a000, "g_ingress[2]": 0xc0a000, "g_ingress[3]": 0xc0a000,
    "other": 0x404040, "die": 0x000000,
}
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "pfe"
for info_index in layout.layer_indexes():
    info = layout.get_info(info_index)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/0@1"
    properties.name = info.name
    properties.fill_color = colours.get(info.name, 0x404040)
    properties.frame_color = colours.get(info.name, 0x404040)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(stage_dir, "placed_units.png"), 1200, 780)
