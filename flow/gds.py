import os
import re
import sys

import pya

TOP = "fce"
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
SRAM_REF = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")

# The SRAM layouts leave some bit-cell kit cells empty.
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                           r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

VIA_LAYERS = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66}
PIN_LAYERS = {"Metal2": 10, "Metal3": 30}
PIN_DATATYPE = 2
LABEL_DATATYPE = 25

with open(def_file) as stream:
    def_text = stream.read()
srams = sorted(set(re.findall(r"^\s*-\s+\S+\s+(RM_IHPSG13_\w+)", def_text, re.M)))
pin_section = def_text.split("\nPINS", 1)[1].split("\nEND PINS", 1)[0]
ports = sum(1 for entry in pin_section.split(";") if re.search(r"LAYER Metal[23]\b", entry))

# DEF AND LEF
# The LEF paths are given whole, because the platform's technology file
# counts relative ones from the DEF's folder, and a missed LEF loses the
# signal vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(PLATFORM, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(PLATFORM, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"),
    os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(SRAM_REF, "lef", name + ".lef") for name in srams]
for path in options.lefdef_config.lef_files:
    if not os.path.isfile(path):
        sys.exit(f"missing LEF {path}")

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(TOP).cell_index()

# CELL LAYOUTS
# The cells made from LEF are emptied and filled again from the kit's GDS.
# Via cells made from the DEF keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
gds_files = [os.path.join(PLATFORM, "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(SRAM_REF, "gds", name + ".gds") for name in srams]
for path in gds_files:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(TOP)
top.copy_tree(layout.cell(TOP))

# CHECKS
errors = []
for cell in result.each_cell():
    if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != TOP and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed")
# The top's own vias, those of the routing and the grid, are counted apart
# from the cells' vias.
via_counts = dict.fromkeys(VIA_LAYERS, 0)
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        for name, number in VIA_LAYERS.items():
            layer = result.find_layer(number, 0)
            if layer is not None and not instance.cell.shapes(layer).is_empty():
                via_counts[name] += instance.size()
for name, count in via_counts.items():
    print(f"{name}: {count} vias")
    if count == 0:
        errors.append(f"no {name} vias in the top cell")
pins = 0
labels = 0
for name, number in PIN_LAYERS.items():
    layer = result.find_layer(number, PIN_DATATYPE)
    pins += 0 if layer is None else top.shapes(layer).size()
    layer = result.find_layer(number, LABEL_DATATYPE)
    labels += 0 if layer is None else sum(1 for shape in top.shapes(layer).each() if shape.is_text())
print(f"ports {ports}, pin shapes {pins}, pin labels {labels}")
if pins < ports or labels < ports:
    errors.append(f"{ports} ports, but {pins} pin shapes and {labels} labels")

if errors:
    for error in errors:
        print(f"Error: {error}")
    sys.exit(1)
result.write(out)
print(f"wrote {out}")
