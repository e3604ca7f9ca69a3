import os
import re
import sys

import pya

WIDTH = 2000
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
SRAM_REF = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
ROUTING = [10, 30, 50, 67]  # Metal2 to Metal5

# Marker layers, drawn in this order
CELL = (1000, 0)
MACRO = (1001, 0)
ISLAND = (1002, 0)
CFG_ISLAND = (1003, 0)
USED = (1004, 0)
WIRE = (1005, 0)
LABEL = (1006, 0)
KEY = 28.0
ROW = 60.0


# KLayout returns 0 and prints nothing for sys.exit with a message.
def fail(message):
    sys.stderr.write(f"Error: {message}\n")
    sys.exit(1)


def read_names(path):
    if not path:
        return set()
    if not os.path.isfile(path):
        fail(f"missing list {path}")
    with open(path) as stream:
        return {line.strip() for line in stream if line.strip() and not line.startswith("#")}


used_names = read_names(globals().get("used", ""))
net_names = read_names(globals().get("nets", ""))

if not os.path.isfile(def_file):
    fail(f"missing DEF {def_file}")
with open(def_file) as stream:
    text = stream.read()
srams = sorted(set(re.findall(r"^\s*-\s+\S+\s+(RM_IHPSG13_\w+)", text, re.M)))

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
config.net_property_name = "net"

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
units = layout.dbu
die = top.bbox()
micron = int(1 / units)

# CELLS AND ISLANDS
# Islands whose flops are on cfg_clk are told apart by the clock net that
# the flop's CLK pin is on, which the DEF gives in its NETS section.
cfg_islands = set()
for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", text[text.find("\nNETS "):], re.M | re.S):
    if match.group(1).startswith("cfg_"):
        cfg_islands.update(re.findall(r"\(\s*(spare_\d+)_flop_\d+\s+CLK\s*\)", match.group(2)))

layers = {name: layout.layer(*number) for name, number in
          (("cell", CELL), ("macro", MACRO), ("island", ISLAND), ("cfg", CFG_ISLAND), ("used", USED),
           ("wire", WIRE), ("label", LABEL))}
islands = {}
spares = 0
found_used = set()
for instance in top.each_inst():
    master = instance.cell.name
    name = (instance.property("name") or "").replace("\\", "")
    box = instance.bbox()
    if master.startswith("RM_"):
        top.shapes(layers["macro"]).insert(box)
        label = pya.Text(name.replace(".", ".\n", 1), pya.Trans(box.center()))
        label.halign = pya.HAlign.HAlignCenter
        label.valign = pya.VAlign.VAlignCenter
        top.shapes(layers["label"]).insert(label)
        continue
    if not master.startswith("sg13g2_") or master.startswith("sg13g2_fill"):
        continue
    match = SPARE.match(name)
    if not match:
        top.shapes(layers["cell"]).insert(box)
        continue
    spares += 1
    island = f"spare_{match.group(1)}"
    islands[island] = islands.get(island, pya.Box()) + box
    if name in used_names:
        found_used.add(name)
        top.shapes(layers["used"]).insert(box.enlarged(3 * micron))
if spares == 0:
    fail(f"no spare cells in {def_file}")
missing = used_names - found_used
if missing:
    fail(f"{len(missing)} used spares are not in {def_file}, such as {sorted(missing)[0]}")
for island, box in islands.items():
    layer = layers["cfg"] if island in cfg_islands else layers["island"]
    top.shapes(layer).insert(box.enlarged(4 * micron))

# CHANGED NETS
wires = 0
if net_names:
    for number in ROUTING:
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.property("net") in net_names:
                top.shapes(layers["wire"]).insert(shape.bbox().enlarged(2 * micron))
                wires += 1
    if wires == 0:
        fail(f"no wire of the {len(net_names)} listed nets found in {def_file}")

# KEY
x = die.left
y = die.bottom - int(ROW * micron)
for name, caption in (("island", "island"), ("cfg", "island on cfg_clk"), ("used", "spare used"),
                      ("wire", "rerouted net")):
    top.shapes(layers[name]).insert(pya.Box(x, y, x + int(KEY * micron), y + int(KEY * micron)))
    label = pya.Text(caption, pya.Trans(x + int(1.5 * KEY * micron), y + int(KEY * micron / 2)))
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(layers["label"]).insert(label)
    x += int(560 * micron)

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


def add_layer(layer, color):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer[0]}/{layer[1]}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.upper_hier_level = 1
    view.insert_layer(view.end_layers(), properties)


add_layer(CELL, 0xd8d8d8)
add_layer(MACRO, 0xf4ecd8)
add_layer(ISLAND, 0x2060d0)
add_layer(CFG_ISLAND, 0x20a040)
add_layer(WIRE, 0xff00ff)
add_layer(USED, 0xe02020)
add_layer(LABEL, 0x000000)

view.max_hier()
margin = 10.0
frame = pya.DBox(die.left * units - margin, y * units - margin, die.right * units + margin, die.top * units + margin)
height = int(WIDTH * frame.height() / frame.width())
view.zoom_box(frame)
view.save_image_with_options(out, WIDTH, height, 1, 1, 0.5, frame, False)
print(f"wrote {out}, {len(islands)} islands ({len(cfg_islands)} on cfg_clk), {spares} spare cells, "
      f"{len(found_used)} used, {wires} wire shapes of {len(net_names)} rerouted nets")
