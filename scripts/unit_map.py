import colorsys
import os
import sys

import pya

WIDTH = 2000
KEY = 28.0
PITCH = 373.0
PER_ROW = 9
CHARACTER = 25.0
ROW = 60.0


# KLayout returns 0 and prints nothing for sys.exit with a message, so the
# message is written out here and the exit code given as a number.
def fail(message):
    sys.stderr.write(f"Error: {message}\n")
    sys.exit(1)


# COLOURS
# Lanes run through one hue ramp so that their order along the strip can be
# read off the map, with alternate lanes darker to separate neighbours.
COLORS = {"intake": 0xe31a1c}
for lane in range(12):
    red, green, blue = colorsys.hsv_to_rgb(0.20 + 0.42 * lane / 11, 0.9, 0.95 if lane % 2 == 0 else 0.6)
    COLORS[f"lane{lane}"] = (int(255 * red) << 16) | (int(255 * green) << 8) | int(255 * blue)
COLORS.update({
    "slice0": 0xff40ff,
    "slice1": 0xc51b7d,
    "slice2": 0x80005a,
    "solver": 0xff8c00,
    "moments": 0x8c510a,
    "output": 0xf4a6c8,
    "regs": 0xa0a000,
    "port": 0x000000,
    "control": 0x505080,
    "banks": 0xe8c468,
    "clock": 0x9a9a9a,
    "none": 0xd8d8d8,
})
DRAW_ORDER = ["none", "clock", "banks"] + [unit for unit in COLORS if unit not in ("none", "clock", "banks")]

# CELL LIST
if not os.path.isfile(cells_file):
    fail(f"missing cell list {cells_file}")
die = None
boxes = {unit: [] for unit in COLORS}
macros = []
with open(cells_file) as stream:
    for number, line in enumerate(stream, 1):
        fields = line.split()
        if len(fields) == 5 and fields[0] == "die":
            die = pya.DBox(*(float(value) for value in fields[1:]))
            continue
        if len(fields) != 8 or fields[2] not in boxes:
            fail(f"{cells_file} line {number} not understood: {line.strip()}")
        name, master, unit = fields[:3]
        box = pya.DBox(*(float(value) for value in fields[4:]))
        if master.startswith("RM_"):
            macros.append((name, box))
        else:
            boxes[unit].append(box)
if die is None or not macros or not any(boxes.values()):
    fail(f"{cells_file} holds no die, macros or cells")

# LAYOUT
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("unit_map")
canvas.shapes(picture.layer(1, 0)).insert(die)
for index, unit in enumerate(DRAW_ORDER):
    shapes = canvas.shapes(picture.layer(100 + index, 0))
    for box in boxes[unit]:
        shapes.insert(box)

# Macro names are split after the first dot to fit the 256x32 bank.
macro_layer = picture.layer(2, 0)
label_layer = picture.layer(4, 0)
for name, box in macros:
    canvas.shapes(macro_layer).insert(box)
    text = pya.DText(name.replace(".", ".\n", 1), pya.DTrans(box.center()))
    text.halign = pya.HAlign.HAlignCenter
    text.valign = pya.VAlign.VAlignCenter
    canvas.shapes(label_layer).insert(text)

# UNIT NAMES
# Each name sits at the median cell position of its unit, on a white patch
# sized for the bitmap font at this scale. Clock, banks and unassigned cells
# are spread over the whole die and get no name.
name_layer = picture.layer(6, 0)
patch_layer = picture.layer(7, 0)
for unit, entries in boxes.items():
    if unit in ("clock", "banks", "none") or not entries:
        continue
    xs = sorted(box.center().x for box in entries)
    ys = sorted(box.center().y for box in entries)
    centre = pya.DPoint(xs[len(xs) // 2], ys[len(ys) // 2])
    text = pya.DText(unit, pya.DTrans(centre.x, centre.y))
    text.halign = pya.HAlign.HAlignCenter
    text.valign = pya.VAlign.VAlignCenter
    canvas.shapes(name_layer).insert(text)
    half_width = (CHARACTER * len(unit) + 12.0) / 2
    canvas.shapes(patch_layer).insert(pya.DBox(centre.x - half_width, centre.y - 20.0, centre.x + half_width, centre.y + 20.0))

# LEGEND
key_layer = picture.layer(5, 0)
for position, unit in enumerate(COLORS):
    x = die.left + (position % PER_ROW) * PITCH
    y = die.bottom - ROW * (1 + position // PER_ROW)
    index = DRAW_ORDER.index(unit)
    canvas.shapes(picture.layer(100 + index, 0)).insert(pya.DBox(x, y, x + KEY, y + KEY))
    canvas.shapes(key_layer).insert(pya.DBox(x, y, x + KEY, y + KEY))
    text = pya.DText(f"{unit} {len(boxes[unit])}", pya.DTrans(x + 1.5 * KEY, y + KEY / 2))
    text.valign = pya.VAlign.VAlignCenter
    canvas.shapes(label_layer).insert(text)
bottom = die.bottom - ROW * (1 + (len(COLORS) - 1) // PER_ROW)

# RENDERING
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.show_layout(picture, False)
view.clear_layers()


def add_layer(layer, fill, frame, pattern=0):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)


add_layer(1, 0xffffff, 0x000000, 1)
for index, unit in enumerate(DRAW_ORDER):
    add_layer(100 + index, COLORS[unit], COLORS[unit])
add_layer(2, 0xfbf6ea, 0x000000)
add_layer(5, 0x000000, 0x000000, 1)
add_layer(4, 0x000000, 0x000000)
add_layer(7, 0xffffff, 0x000000)
add_layer(6, 0x000000, 0x000000)

# Half resolution doubles the size of the bitmap font, so the names stay
# legible when the picture is scaled down to a page.
view.max_hier()
margin = 10.0
frame = pya.DBox(die.left - margin, bottom - margin, die.right + margin, die.top + margin)
height = int(WIDTH * frame.height() / frame.width())
view.zoom_box(frame)
view.save_image_with_options(out, WIDTH, height, 1, 1, 0.5, frame, False)
print(f"wrote {out}, {len(macros)} macros, {sum(len(entries) for entries in boxes.values())} cells")
