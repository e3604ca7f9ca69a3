import os
import re
import sys

import pya

WIDTH = 2000
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
SRAM_REF = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")

# LAYERS
# GDS number and colour of each drawn layer, bottom first. Metal1 holds
# little more than the rails, and TopMetal2 is empty.
LAYERS = [
    ("Metal2", 10, 0xd03030),
    ("Metal3", 30, 0x20a040),
    ("Metal4", 50, 0xe09000),
    ("Metal5", 67, 0x9040c0),
    ("TopMetal1", 126, 0x909090),
]
CELL = (1000, 0)
MACRO = (1001, 0)
FRAME = (1002, 0)
LABEL = (1003, 0)
KEY = 28.0
ROW = 60.0


# KLayout returns 0 and prints nothing for sys.exit with a message, so the
# message is written out here and the exit code given as a number.
def fail(message):
    sys.stderr.write(f"Error: {message}\n")
    sys.exit(1)


if not os.path.isfile(def_file):
    fail(f"missing DEF {def_file}")
with open(def_file) as stream:
    srams = sorted(set(re.findall(r"^\s*-\s+\S+\s+(RM_IHPSG13_\w+)", stream.read(), re.M)))

# DEF AND LEF
technology = pya.Technology()
technology.load(os.path.join(PLATFORM, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(PLATFORM, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"),
    os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(SRAM_REF, "lef", name + ".lef") for name in srams]
for path in config.lef_files:
    if not os.path.isfile(path):
        fail(f"missing LEF {path}")
config.macro_resolution_mode = 1
config.instance_property_name = "name"

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
units = layout.dbu
die = top.bbox()
micron = int(1 / units)

# MACROS AND CELLS
cell_layer = layout.layer(*CELL)
label_layer = layout.layer(*LABEL)
frame_layer = layout.layer(*FRAME)
macro_layer = layout.layer(*MACRO)
macros = 0
for instance in top.each_inst():
    if instance.cell.name.startswith("sg13g2_") and not instance.cell.name.startswith("sg13g2_fill"):
        top.shapes(cell_layer).insert(instance.bbox())
    if not instance.cell.name.startswith("RM_"):
        continue
    name = instance.property("name")
    if not name:
        fail(f"macro {instance.cell.name} has no instance name")
    box = instance.bbox()
    top.shapes(macro_layer).insert(box)
    top.shapes(frame_layer).insert(pya.Region(box) - pya.Region(box.enlarged(-2 * micron)))
    text = pya.Text(name.replace("\\", "").replace(".", ".\n", 1), pya.Trans(box.center()))
    text.halign = pya.HAlign.HAlignCenter
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(label_layer).insert(text)
    macros += 1
if macros == 0:
    fail(f"no macros in {def_file}")

# LAYER KEY
layer_shapes = {}
x = die.left
y = die.bottom - int(ROW * micron)
for name, number, color in LAYERS:
    index = layout.find_layer(number, 0)
    layer_shapes[name] = 0 if index is None else top.shapes(index).size()
    key = layout.layer(number, 900)
    top.shapes(key).insert(pya.Box(x, y, x + int(KEY * micron), y + int(KEY * micron)))
    text = pya.Text(name, pya.Trans(x + int(1.5 * KEY * micron), y + int(KEY * micron / 2)))
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(label_layer).insert(text)
    x += int(260 * micron)
# A placed DEF still carries pin and power shapes on these layers, so a
# routed one is told apart by having more wire pieces than cells.
cells = top.shapes(cell_layer).size()
if layer_shapes["Metal2"] + layer_shapes["Metal3"] < cells:
    fail(f"no routing read from {def_file}, {layer_shapes['Metal2'] + layer_shapes['Metal3']} Metal2 and Metal3 shapes for {cells} cells")

# RENDERING
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.show_layout(layout, False)
view.clear_layers()


# Later layers are drawn on top. The wiring is taken from the top cell
# only, which leaves out the vias and the cells' own shapes. Metals are
# blended, otherwise Metal5 hides the lower layers in the dense middle.
def add_layer(layer, fill, frame, transparent=False):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer[0]}/{layer[1]}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.upper_hier_level = 1
    properties.transparent = transparent
    view.insert_layer(view.end_layers(), properties)


add_layer(CELL, 0xd8d8d8, 0xd8d8d8)
for name, number, color in LAYERS:
    add_layer((number, 0), color, color, True)
    add_layer((number, 900), color, 0x000000)
add_layer(MACRO, 0xf4ecd8, 0xf4ecd8)
add_layer(FRAME, 0x000000, 0x000000)
add_layer(LABEL, 0x000000, 0x000000)

# Half resolution doubles the size of the bitmap font, so the names stay
# legible when the picture is scaled down to a page.
view.max_hier()
margin = 10.0
frame = pya.DBox(die.left * units - margin, y * units - margin, die.right * units + margin, die.top * units + margin)
height = int(WIDTH * frame.height() / frame.width())
view.zoom_box(frame)
view.save_image_with_options(out, WIDTH, height, 1, 1, 0.5, frame, False)
print(f"wrote {out}, {macros} macros, " + ", ".join(f"{name} {count}" for name, count in layer_shapes.items()))
