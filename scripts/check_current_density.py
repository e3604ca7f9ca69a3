import argparse
import csv
import math
import re
import sys
from collections import defaultdict

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--currents", required=True, nargs="+", help="NET=FILE, the IR run's current per grid edge in amperes")
parser.add_argument("--peak-factor", type=float, required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

BIN = 50.0
EPSILON = 0.002


def fail(message):
    print(f"CURRENT DENSITY FAIL: {message}")
    sys.exit(1)


# LIMITS
# DCCURRENTDENSITY AVERAGE is in mA per um of width on a routing layer and in
# mA per cut on a cut layer.
limits = {}
kinds = {}
layer = None
with open(arguments.tech_lef) as stream:
    for line in stream:
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "TYPE" and layer:
            kinds[layer] = words[1].rstrip(";")
        elif words[:2] == ["DCCURRENTDENSITY", "AVERAGE"] and layer:
            limits[layer] = float(words[2])
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
if not limits:
    fail(f"no DCCURRENTDENSITY in {arguments.tech_lef}")

# GRID SHAPES
database = odb.dbDatabase.create()
database = odb.read_db(database, arguments.odb)
if database is None or database.getChip() is None:
    fail(f"cannot read {arguments.odb}")
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
tech = database.getTech()
layer_order = [tech_layer.getName() for tech_layer in tech.getLayers() if tech_layer.getType() == "ROUTING"]
cut_between = {}
for tech_layer in tech.getLayers():
    if tech_layer.getType() == "CUT":
        below = tech_layer.getLowerLayer()
        above = tech_layer.getUpperLayer()
        if below and above:
            cut_between[(below.getName(), above.getName())] = tech_layer.getName()


def add_box(index, layer_name, box):
    x_low, y_low, x_high, y_high = (value / units for value in box)
    for column in range(int(x_low // BIN), int(x_high // BIN) + 1):
        for row in range(int(y_low // BIN), int(y_high // BIN) + 1):
            index[(layer_name, column, row)].append((x_low, y_low, x_high, y_high))


def via_cuts(box):
    via = box.getBlockVia()
    if via is not None and via.hasParams():
        params = via.getViaParams()
        return params.getCutLayer().getName(), params.getNumCutRows() * params.getNumCutCols()
    via = via if via is not None else box.getTechVia()
    cuts = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT"]
    if not cuts:
        fail(f"via {via.getName()} has no cut shapes")
    return cuts[0].getTechLayer().getName(), len(cuts)


wires = {}
vias = {}
cell_pins = {}
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        fail(f"no net {net_name} in {arguments.odb}")
    wires[net_name] = defaultdict(list)
    vias[net_name] = defaultdict(list)
    cell_pins[net_name] = defaultdict(list)
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                cut_layer, cuts = via_cuts(box)
                for column in range(int(box.xMin() / units // BIN), int(box.xMax() / units // BIN) + 1):
                    for row in range(int(box.yMin() / units // BIN), int(box.yMax() / units // BIN) + 1):
                        vias[net_name][(cut_layer, column, row)].append(
                            (box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units, cuts))
            else:
                add_box(wires[net_name], box.getTechLayer().getName(),
                        (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    # Macro supply pins are part of the solved grid. A standard cell's pin
    # joins the solver at its own node, so the edges between the rail and that
    # node are judged at the width of the cell's rail, its widest Metal1 shape.
    for iterm in net.getITerms():
        if not iterm.getInst().getMaster().isBlock():
            shapes = [geometry[1] for geometry in iterm.getGeometries() if geometry[0].getName() == "Metal1"]
            if not shapes:
                continue
            rail = max(shapes, key=lambda shape: shape.dx())
            box = iterm.getBBox()
            for column in range(int(box.xMin() / units // BIN), int(box.xMax() / units // BIN) + 1):
                for row in range(int(box.yMin() / units // BIN), int(box.yMax() / units // BIN) + 1):
                    cell_pins[net_name][(column, row)].append(
                        (box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units,
                         min(rail.dx(), rail.dy()) / units))
            continue
        for geometry in iterm.getGeometries():
            shape = geometry[1] if isinstance(geometry, (tuple, list)) else geometry
            layer_name = geometry[0].getName() if isinstance(geometry, (tuple, list)) else None
            if layer_name is None:
                fail("unexpected macro pin geometry")
            add_box(wires[net_name], layer_name, (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))


def wire_width(net_name, layer_name, x0, y0, x1, y1):
    widths = []
    for x_low, y_low, x_high, y_high in wires[net_name][(layer_name, int(x0 // BIN), int(y0 // BIN))]:
        inside = all(x_low - EPSILON <= x <= x_high + EPSILON and y_low - EPSILON <= y <= y_high + EPSILON
                     for x, y in ((x0, y0), (x1, y1)))
        if inside:
            widths.append(y_high - y_low if abs(x1 - x0) >= abs(y1 - y0) else x_high - x_low)
    if widths:
        return max(widths), layer_name
    if layer_name != "Metal1":
        return None, layer_name
    for x, y in ((x0, y0), (x1, y1)):
        found = [rail for x_low, y_low, x_high, y_high, rail in cell_pins[net_name][(int(x // BIN), int(y // BIN))]
                 if x_low - EPSILON <= x <= x_high + EPSILON and y_low - EPSILON <= y <= y_high + EPSILON]
        found += [min(x_high - x_low, y_high - y_low)
                  for x_low, y_low, x_high, y_high in wires[net_name][(layer_name, int(x // BIN), int(y // BIN))]
                  if x_low - EPSILON <= x <= x_high + EPSILON and y_low - EPSILON <= y <= y_high + EPSILON]
        if not found:
            return None, layer_name
        widths += found
    return min(widths), "Metal1 cell rail"


# The solver joins a via array to the nearest node on each layer, which can lie
# just outside the array, so an array that holds either end is taken.
def via_size(net_name, cut_layer, x0, y0, x1, y1):
    found = []
    for x, y in ((x0, y0), (x1, y1)):
        found += [cuts for x_low, y_low, x_high, y_high, cuts in vias[net_name][(cut_layer, int(x // BIN), int(y // BIN))]
                  if x_low - EPSILON <= x <= x_high + EPSILON and y_low - EPSILON <= y <= y_high + EPSILON]
    return min(found) if found else None


# EDGES
worst = {}
over = []
unmatched = []
edges = 0
for item in arguments.currents:
    net_name, _, path = item.partition("=")
    if net_name not in wires:
        fail(f"unknown net in {item}")
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or len(header) != 7 or header[-1] != "Current":
            fail(f"unexpected header in {path}: {header}")
        for line_number, row in enumerate(reader, start=2):
            if len(row) != 7:
                fail(f"{path}:{line_number}: unparsed line {row}")
            layer0, x0, y0, layer1, x1, y1, current = row
            try:
                x0, y0, x1, y1 = (float(value) for value in (x0, y0, x1, y1))
                milliamps = abs(float(current)) * 1e3 * arguments.peak_factor
            except ValueError:
                fail(f"{path}:{line_number}: unparsed line {row}")
            edges += 1
            if layer0 == layer1:
                size, element = wire_width(net_name, layer0, x0, y0, x1, y1)
                unit = "um"
            else:
                pair = tuple(sorted((layer0, layer1), key=layer_order.index))
                element = cut_between.get(pair)
                size = via_size(net_name, element, x0, y0, x1, y1) if element else None
                unit = "cuts"
            limit_layer = element.split()[0] if element else None
            if size is None or size <= 0 or limit_layer not in limits:
                unmatched.append(f"{net_name} {layer0} ({x0}, {y0}) to {layer1} ({x1}, {y1})")
                continue
            density = milliamps / size
            ratio = density / limits[limit_layer]
            if element not in worst or ratio > worst[element][0]:
                worst[element] = (ratio, net_name, milliamps, size, unit, density, x0, y0)
            if ratio > 1.0:
                over.append((ratio, element, net_name, x0, y0))

# REPORT
lines = [
    f"peak factor {arguments.peak_factor:g} on the IR run's currents, {edges} grid edges",
    f"{'element':<16} {'net':<4} {'current_mA':>11} {'size':>11} {'density':>10} {'limit':>7} {'ratio':>7}",
]
for element in sorted(worst, key=lambda name: (kinds.get(name.split()[0]) != "ROUTING", name)):
    ratio, net_name, milliamps, size, unit, density, x, y = worst[element]
    per = "mA/um" if unit == "um" else "mA/cut"
    lines.append(f"{element:<16} {net_name:<4} {milliamps:>11.4f} {size:>8.3g} {unit:<3}"
                 f"{density:>9.4f} {limits[element.split()[0]]:>7.2f} {ratio:>7.3f}  at ({x:.2f}, {y:.2f}) {per}")
highest = max(value[0] for value in worst.values()) if worst else math.inf
lines.append(f"largest ratio {highest:.3f}, so the grid holds up to {arguments.peak_factor / highest:.1f} times "
             "the workload's average current" if worst else "no edges judged")
if unmatched:
    lines.append(f"{len(unmatched)} edges match no grid shape or limit, first: {unmatched[0]}")
if over:
    over.sort(reverse=True)
    lines.append(f"{len(over)} edges over their limit, worst: {over[0][1]} {over[0][2]} ratio {over[0][0]:.3f}"
                 f" at ({over[0][3]:.2f}, {over[0][4]:.2f})")
verdict = "CURRENT DENSITY PASS" if edges and worst and not unmatched and not over else "CURRENT DENSITY FAIL"
lines.append(verdict)
with open(arguments.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if verdict.endswith("PASS") else 1)
