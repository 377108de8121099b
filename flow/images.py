# ==============================================================================
# images.py               Placed layout and density pictures
# ==============================================================================

import glob
import os

import pya

stage_dir = os.environ["STAGE_DIR"]
platform_dir = os.environ["PLATFORM_DIR"]
def_path = os.path.join(stage_dir, "6_placed.def")

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = (
    [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
    + sorted(glob.glob(os.path.join(platform_dir, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    + [os.path.join(platform_dir, "lef", "fakeram_256x64.lef"),
       os.path.join(platform_dir, "lef", "fakeregfile_128x64.lef")]
)
options.lefdef_config.produce_cell_outlines = True

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

view = pya.LayoutView()
view.load_layout(def_path, options, "", True)
view.load_layer_props(os.path.join(platform_dir, "KLayout", "asap7.lyp"))

# Rails and blockages cover the cells at this scale
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.name.split()[0:1] in (["M1"], ["M2"], ["V1"]) or "blockage" in properties.name:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(stage_dir, "placed_layout.png"), 1600, 1000)

# ------------------------------------------------------------------------------
# Placement density
# ------------------------------------------------------------------------------

# The grid comes from the detailed placement stage, one line per row of bins
# from south to north, with -1 for a bin under a macro
with open(os.path.join(stage_dir, "placed_density.txt")) as grid_file:
    grid = [[float(value) for value in line.split()] for line in grid_file if line.strip()]

scale = 6
rows = len(grid)
columns = len(grid[0])
image = pya.PixelBuffer(columns * scale, rows * scale)
for row, values in enumerate(grid):
    for column, level in enumerate(values):
        if level < 0:
            colour = 0xFF606060
        else:
            level = min(1.0, level)
            red = int(255 * level)
            green = int(255 * (1 - abs(2 * level - 1)))
            blue = int(255 * (1 - level))
            colour = 0xFF000000 | (red << 16) | (green << 8) | blue
        for y in range(scale):
            for x in range(scale):
                image.set_pixel(column * scale + x, (rows - 1 - row) * scale + y, colour)
image.write_png(os.path.join(stage_dir, "placed_density.png"))
