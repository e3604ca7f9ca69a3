import colorsys
import re

import pya

WIDTH = 1600
BIN = 20.0
LEVELS = 10

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
units = layout.dbu

# MACROS AND CELL DENSITY
die = top.bbox()
columns = max(1, int(die.width() * units / BIN + 0.5))
rows = max(1, int(die.height() * units / BIN + 0.5))
bin_width = die.width() / columns
bin_height = die.height() / rows
density = [[0.0] * columns for _ in range(rows)]
macros = []
for instance in top.each_inst():
    box = instance.bbox()
    if instance.cell.name.startswith("RM_"):
        macros.append(box)
        continue
    if not instance.cell.name.startswith("sg13g2_") or box.empty():
        continue
    column = min(columns - 1, max(0, int((box.center().x - die.left) / bin_width)))
    row = min(rows - 1, max(0, int((box.center().y - die.bottom) / bin_height)))
    density[row][column] += box.width() * box.height() / (bin_width * bin_height)

# With a route guide file, the map shows the global route's demand instead of
# the cell density, and the overflowing gcells of its congestion report.
heatmap_boxes = []
overflow_boxes = []
if "guides" in globals() and guides:
    demand = [[0.0] * columns for _ in range(rows)]
    with open(guides) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 5:
                continue
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            for row in range(max(0, int((y0 - die.bottom) / bin_height)),
                             min(rows, int((y1 - die.bottom) / bin_height) + 1)):
                for column in range(max(0, int((x0 - die.left) / bin_width)),
                                    min(columns, int((x1 - die.left) / bin_width) + 1)):
                    left = max(x0, die.left + column * bin_width)
                    right = min(x1, die.left + (column + 1) * bin_width)
                    bottom = max(y0, die.bottom + row * bin_height)
                    top_edge = min(y1, die.bottom + (row + 1) * bin_height)
                    if right > left and top_edge > bottom:
                        demand[row][column] += (right - left) * (top_edge - bottom)
    peak = max(max(line) for line in demand) or 1.0
    density = [[value / peak for value in line] for line in demand]
    with open(markers) as stream:
        for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", stream.read()):
            x0, y0, x1, y1 = (float(value) / units for value in match.groups())
            overflow_boxes.append(pya.Box(int(x0), int(y0), int(x1), int(y1)))

for row in range(rows):
    for column in range(columns):
        x = die.left + column * bin_width
        y = die.bottom + row * bin_height
        box = pya.Box(int(x), int(y), int(x + bin_width), int(y + bin_height))
        heatmap_boxes.append((box, min(1.0, density[row][column])))

picture = pya.Layout()
picture.dbu = units
canvas = picture.create_cell("picture")
level_layers = [picture.layer(100 + level, 0) for level in range(LEVELS)]
for box, value in heatmap_boxes:
    if value > 0:
        canvas.shapes(level_layers[min(LEVELS - 1, int(value * LEVELS))]).insert(box)
outline_layer = picture.layer(1, 0)
canvas.shapes(outline_layer).insert(die)
macro_layer = picture.layer(2, 0)
for box in macros:
    canvas.shapes(macro_layer).insert(box)
overflow_layer = picture.layer(3, 0)
for box in overflow_boxes:
    canvas.shapes(overflow_layer).insert(box.enlarged(int(2.0 / units)))

# RENDERING
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()


def add_layer(layer, fill, frame, pattern):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)


for level in range(LEVELS):
    red, green, blue = colorsys.hsv_to_rgb((1 - level / (LEVELS - 1)) * 2 / 3, 0.8, 1.0)
    color = (int(255 * red) << 16) | (int(255 * green) << 8) | int(255 * blue)
    add_layer(100 + level, color, color, 0)
add_layer(2, 0x606060, 0x000000, 0)
add_layer(3, 0x000000, 0x000000, 0)
add_layer(1, 0xffffff, 0x000000, 1)

view.max_hier()
view.zoom_fit()
height = int(WIDTH * die.height() / die.width()) + 20
view.save_image_with_options(out, WIDTH, height, 1, 1, 0, pya.DBox(), False)
