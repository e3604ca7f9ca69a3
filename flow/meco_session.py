import collections
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

started = time.time()
root_dir = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
step = os.environ["MECO_STEP"]
def_in = os.environ["MECO_DEF_IN"]
report = os.environ["MECO_REPORT"]
# For routing and comparing, each line of MECO_NETS is "route NET", a net
# routed whole, or "extend NET PIN...", a net with wires above Metal4 that
# keeps them and gains the pins by a branch. For timing it lists the output
# pins of the used spares.
routes = []
extends = {}
lines = [line.split() for line in open(os.environ["MECO_NETS"]) if line.strip()]
for words in lines:
    if step == "timing":
        break
    if len(words) == 2 and words[0] == "route":
        routes.append(words[1])
    elif len(words) > 2 and words[0] == "extend":
        extends[words[1]] = words[2:]
    else:
        sys.exit(f"meco_session: unparsed line in {os.environ['MECO_NETS']}: {' '.join(words)}")
changed = routes + list(extends) if step != "timing" else [words[0] for words in lines]
if not changed:
    sys.exit(f"meco_session: {os.environ['MECO_NETS']} names nothing")

tech = Tech()
design = Design(tech)


def tcl_word(text):
    return "".join("\\n" if char == "\n" else "\\" + char if char in ' \t\\$[]{}";' else char for char in text)


def tcl(command):
    status = design.evalTclString(f"catch [list uplevel #0 {tcl_word(command)}] ::meco_tcl_result")
    result = design.evalTclString("set ::meco_tcl_result")
    if status == "1":
        raise RuntimeError(f"Tcl error: {result}\n  in: {command[:400]}")
    return result


def log(message):
    print(f"[meco_session {time.time() - started:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"meco_session: {message}", flush=True)
    sys.exit(1)


tcl(f"source {root_dir}/flow/settings.tcl")
tcl("source $flow_dir/common.tcl")
tcl("set_thread_count $threads")
if step != "timing":
    for lef in [tcl("set tech_lef"), tcl("set cell_lef")] + tcl("set sram_lefs").split():
        tcl(f"read_lef {lef}")


# DEF TEXT
# A DEF is kept as its lines outside the NETS section and the entry of each
# net, from its dash to its semicolon.
def read_def_text(path):
    outside = []
    nets = {}
    order = []
    section = None
    entry = None
    for line in open(path):
        if section is None and re.match(r"NETS \d+ ;", line):
            section = "nets"
            outside.append("NETS ;\n")
            continue
        if section == "nets" and line.startswith("END NETS"):
            section = "done"
        if section != "nets":
            outside.append(line)
            continue
        if entry is None:
            found = re.match(r"\s*- (\S+)", line)
            if not found:
                fail(f"{path}: unparsed line in NETS: {line.strip()}")
            entry = [found.group(1), []]
        entry[1].append(line)
        if line.rstrip().endswith(";"):
            nets[entry[0]] = "".join(entry[1])
            order.append(entry[0])
            entry = None
    if section != "done" or entry is not None:
        fail(f"{path}: no complete NETS section")
    return outside, nets, order


def sections(lines):
    """The lines outside NETS by section, from each keyword line to the next."""
    result = collections.OrderedDict()
    name = "HEADER"
    for line in lines:
        found = re.match(r"(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|SPECIALNETS|NETS|ROW|TRACKS|GCELLGRID|DIEAREA"
                         r"|BLOCKAGES|REGIONS|GROUPS|END DESIGN)\b", line)
        if found and not line.startswith("END "):
            name = found.group(1)
        elif line.startswith("END DESIGN"):
            name = "END"
        result.setdefault(name, []).append(line)
    return result


# CONNECTIVITY
# A routed net's pins, wires and vias must form one piece, judged on the
# shapes: rectangles on one layer join where they touch, and a via joins its
# own rectangles. Returns the pieces and the pins.
def touching(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def pieces(net):
    shapes = []
    owners = []
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            shapes.append((layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))
            owners.append(("pin", iterm.getInst().getName() + "/" + iterm.getMTerm().getName()))
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                shapes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
                owners.append(("pin", bterm.getName()))
    terminals = len(set(owners))
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        vias = 0
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() if box.getType() == odb.dbShape.TECH_VIA else box.getVia()
                    x, y = box.getViaXY()
                    vias += 1
                    for via_box in via.getBoxes():
                        shapes.append((via_box.getTechLayer().getName(),
                                       (x + via_box.xMin(), y + via_box.yMin(), x + via_box.xMax(), y + via_box.yMax())))
                        owners.append(("via", vias))
                else:
                    shapes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
                    owners.append(("wire", len(shapes)))
    if terminals <= 1:
        return (1 if wire is None else 2), terminals
    parent = list(range(len(shapes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    first_of = {}
    for index, owner in enumerate(owners):
        if owner[0] != "wire":
            parent[root(index)] = root(first_of.setdefault(owner, index))
    for index in range(len(shapes)):
        for other in range(index):
            if shapes[index][0] == shapes[other][0] and touching(shapes[index][1], shapes[other][1]):
                parent[root(index)] = root(other)
    return len({root(index) for index in range(len(shapes))}), terminals


if step == "route":
    def_out = os.environ["MECO_DEF_OUT"]
    tcl(f"read_def {def_in}")
    block = design.getBlock()
    nets = {net.getName(): net for net in block.getNets()}
    missing = [name for name in changed if name not in nets]
    if missing:
        fail(f"nets to route missing from {def_in}: {' '.join(missing[:5])}")

    def wire_shapes(wire):
        """The wire's rectangles as (layer, box) and its vias as (via, x, y)."""
        rectangles = []
        vias = []
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() if box.getType() == odb.dbShape.TECH_VIA else box.getVia()
                    vias.append((via, *box.getViaXY()))
                else:
                    rectangles.append((box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        return rectangles, vias

    # BRANCHES
    # A net that keeps its wires gains its new pins through a branch net that
    # ends on a tap: a 1 um window of one of its wires on Metal2 to Metal4,
    # taken out of the held wire with 2 um on each side so that the router
    # can come in along the wire. The branch's wiring joins the net's in the
    # splice, and the cut part of the held wire comes back with it.
    window = 1000
    gap = 2000
    units = block.getDbUnitsPerMicron()
    window, gap = window * units // 1000, gap * units // 1000
    signal_layers = {"Metal2", "Metal3", "Metal4"}
    carved = {}
    stubs = {}
    for name, pins in extends.items():
        net = nets[name]
        if net.getWire() is None:
            fail(f"net {name} to extend has no wires in {def_in}")
        added = []
        for pin in pins:
            inst_name, terminal = pin.rsplit("/", 1)
            inst = block.findInst(inst_name)
            iterm = inst.findITerm(terminal) if inst is not None else None
            if iterm is None or iterm.getNet() is None or iterm.getNet().getName() != name:
                fail(f"pin {pin} is not on net {name} in {def_in}")
            added.append(iterm)
        boxes = [iterm.getBBox() for iterm in added]
        middle = (sum((box.xMin() + box.xMax()) / 2 for box in boxes) / len(boxes),
                  sum((box.yMin() + box.yMax()) / 2 for box in boxes) / len(boxes))
        rectangles, vias = wire_shapes(net.getWire())
        best = None
        for index, (layer, (x1, y1, x2, y2)) in enumerate(rectangles):
            if layer.getName() not in signal_layers:
                continue
            along = 0 if x2 - x1 >= y2 - y1 else 1
            low, high = ((x1, x2), (y1, y2))[along]
            reach = window // 2 + gap + 2 * layer.getWidth()
            if high - low < 2 * reach:
                continue
            centre = min(max(middle[along], low + reach), high - reach)
            cut = (centre - window // 2 - gap, centre + window // 2 + gap)
            point = (centre, (y1 + y2) / 2) if along == 0 else ((x1 + x2) / 2, centre)
            overlaps = [other for other, (other_layer, other_box) in enumerate(rectangles)
                        if other != index and other_layer.getName() == layer.getName()
                        and other_box[along] < cut[1] and other_box[along + 2] > cut[0]
                        and other_box[1 - along] < (y2, x2)[along] and other_box[3 - along] > (y1, x1)[along]]
            on_via = [via for via, x, y in vias if cut[0] <= (x, y)[along] <= cut[1]
                      and (y1, x1)[along] <= (y, x)[along] <= (y2, x2)[along]]
            if overlaps or on_via:
                continue
            distance = abs(point[0] - middle[0]) + abs(point[1] - middle[1])
            if best is None or distance < best[0]:
                best = (distance, index, along, int(centre), tuple(int(value) for value in cut))
        if best is None:
            fail(f"net {name} has no wire on Metal2 to Metal4 long enough for a tap")
        distance, index, along, centre, cut = best
        layer, (x1, y1, x2, y2) = rectangles[index]
        if along == 0:
            tap = (centre - window // 2, y1, centre + window // 2, y2)
            pieces_kept = [(x1, y1, cut[0], y2), (cut[1], y1, x2, y2)]
            removed = (cut[0], y1, cut[1], y2)
        else:
            tap = (x1, centre - window // 2, x2, centre + window // 2)
            pieces_kept = [(x1, y1, x2, cut[0]), (x1, cut[1], x2, y2)]
            removed = (x1, cut[0], x2, cut[1])
        carved[name] = (index, pieces_kept, layer, removed)
        stub = odb.dbNet_create(block, f"meco_branch_{len(stubs) + 1}")
        bterm = odb.dbBTerm_create(stub, f"meco_tap_{len(stubs) + 1}")
        bterm.setIoType("INPUT")
        bpin = odb.dbBPin_create(bterm)
        odb.dbBox_create(bpin, layer, *tap)
        bpin.setPlacementStatus("FIRM")
        for iterm in added:
            iterm.disconnect()
            iterm.connect(stub)
        stubs[name] = stub.getName()
        log(f"{name}: branch from a tap on its {layer.getName()} at ({tap[0] / units:.2f}, {tap[1] / units:.2f}) "
            f"to {' '.join(pins)}")

    # HELD NETS
    # The path iterator leaves out the router's RECT patches, which the
    # router must see too: without them it routed a new wire 0.17 um from a
    # patch of a held clock leaf, under Metal2's spacing (run R019). They are
    # read from the DEF's wiring, each relative to the point before it.
    patch_shapes = collections.defaultdict(list)
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    _, def_nets, _ = read_def_text(def_in)
    for name, text in def_nets.items():
        if name in routes:
            continue
        for segment in re.split(r"\b(?:ROUTED|NEW)\s+", text)[1:]:
            found = re.match(r"(\w+)\s+(.*?)\bRECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)",
                             segment, re.S)
            if not found:
                continue
            points = point.findall(found.group(2))
            if len(points) != 1 or "*" in points[0]:
                fail(f"net {name}: unparsed RECT patch: {segment.strip()[:80]}")
            x, y = int(points[0][0]), int(points[0][1])
            x1, y1, x2, y2 = (int(value) for value in found.group(3, 4, 5, 6))
            layer = block.getTech().findLayer(found.group(1))
            if layer is None:
                fail(f"net {name}: RECT patch on an unknown layer {found.group(1)}")
            patch_shapes[name].append((layer, (x + x1, y + y1, x + x2, y + y2)))

    held = 0
    for name, net in nets.items():
        wire = net.getWire()
        if name in routes:
            if wire is not None:
                fail(f"net {name} to route still has wires in {def_in}")
            continue
        if wire is None:
            continue
        rectangles, vias = wire_shapes(wire)
        if name in carved:
            index, pieces_kept, layer, removed = carved[name]
            rectangles = [entry for other, entry in enumerate(rectangles) if other != index]
            rectangles += [(layer, box) for box in pieces_kept]
        rectangles += patch_shapes.get(name, [])
        net.setSpecial()
        swire = odb.dbSWire_create(net, "ROUTED")
        for layer, box in rectangles:
            odb.dbSBox_create(swire, layer, *box, "NONE")
        for via, x, y in vias:
            odb.dbSBox_create(swire, via, x, y, "NONE")
        odb.dbWire_destroy(wire)
        held += 1
    log(f"{held} nets held as special wiring with {sum(len(boxes) for boxes in patch_shapes.values())} patches, "
        f"{len(routes)} to route whole and {len(stubs)} branches")

    # ROUTE
    # The flow's layer adjustments, with Metal4 as the top layer, so that the
    # change leaves Metal5 and above as they are.
    # A route that can be made converges in a few iterations. A spare pin
    # that held wires cover cannot be reached however long the router
    # tries, so its rounds are cut short.
    end_iteration = 12
    routed_at = time.time()
    tcl("set_routing_layers -signal Metal2-Metal4")
    tcl("set_global_routing_layer_adjustment Metal2 0.65")
    tcl("set_global_routing_layer_adjustment Metal3 0.5")
    tcl("set_global_routing_layer_adjustment Metal4-Metal5 0.15")
    tcl("global_route")
    tcl("utl::teeStringBegin")
    tcl(f"detailed_route -output_drc {report}.drc.rpt -droute_end_iter {end_iteration} -verbose 1")
    text = tcl("utl::teeStringEnd")
    seconds = time.time() - routed_at
    counts = re.findall(r"Number of violations = (\d+)", text)
    if not counts:
        fail("the detailed router reported no violation count")
    violations = int(counts[-1])

    open_nets = [f"{name} ({groups} pieces, {pins} pins)" for name in routes + list(stubs.values())
                 for groups, pins in [pieces(block.findNet(name))] if groups > 1]

    # The router did not see the part of the held wire cut out for a tap,
    # which comes back in the splice. A branch shape beside it must touch it
    # or keep the layer's spacing.
    for name, stub in stubs.items():
        index, pieces_kept, layer, removed = carved[name]
        rectangles, vias = wire_shapes(block.findNet(stub).getWire())
        for via, x, y in vias:
            for box in via.getBoxes():
                if box.getTechLayer().getName() == layer.getName():
                    rectangles.append((layer, (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
        for shape_layer, box in rectangles:
            if shape_layer.getName() != layer.getName():
                continue
            dx = max(removed[0] - box[2], box[0] - removed[2], 0)
            dy = max(removed[1] - box[3], box[1] - removed[3], 0)
            if (dx > 0 or dy > 0) and (dx * dx + dy * dy) ** 0.5 < layer.getSpacing():
                open_nets.append(f"{stub} (within {layer.getSpacing()} of the cut part of {name} on {layer.getName()})")

    # SPLICE
    # The routed nets' entries replace theirs in the patched DEF. Vias that
    # the router made join the VIAS section.
    routed_def = def_out + ".routed"
    tcl(f"write_def {routed_def}")
    patched_outside, patched_nets, patched_order = read_def_text(def_in)
    routed_outside, routed_nets, routed_order = read_def_text(routed_def)
    os.remove(routed_def)
    patched_sections = sections(patched_outside)
    routed_vias = sections(routed_outside).get("VIAS", [])
    patched_vias = patched_sections.get("VIAS", [])
    missing_vias = [line for line in patched_vias[1:-1] if line not in routed_vias]
    if missing_vias:
        fail(f"the routed DEF lost vias of the patched one: {missing_vias[0].strip()}")
    entries = dict(patched_nets)
    for name in routes:
        entries[name] = routed_nets[name]
    for name, stub in stubs.items():
        if "+ ROUTED" not in routed_nets[stub]:
            fail(f"branch {stub} of {name} has no wires")
        wiring = routed_nets[stub].split("+ ROUTED", 1)[1].rstrip().rstrip(";").rstrip()
        entries[name] = entries[name].rstrip().rstrip(";").rstrip() + "\n      NEW" + wiring + " ;\n"
    with open(def_out, "w") as target:
        for name, lines in patched_sections.items():
            if name == "VIAS" and routed_vias:
                lines = routed_vias
            elif name == "NETS":
                target.write(f"NETS {len(patched_order)} ;\n")
                for net in patched_order:
                    target.write(entries[net])
                lines = lines[1:]
            target.writelines(lines)

    summary = (f"router violations {violations}, {len(routes)} nets routed whole and {len(stubs)} branches "
               f"in {seconds:.0f} s, {len(routes) + len(stubs) - len(open_nets)} of them connected")
    with open(report + ".txt", "w") as channel:
        channel.write(summary + "\n")
        for entry in open_nets:
            channel.write(f"open: {entry}\n")
    log(summary)
    if violations != 0:
        fail(f"the detailed router leaves {violations} violations, see {report}.drc.rpt")
    if open_nets:
        fail(f"{len(open_nets)} routed nets are not connected or too near a tap: {', '.join(open_nets[:5])}")

elif step == "compare":
    base_outside, base_nets, base_order = read_def_text(os.environ["MECO_BASE_DEF"])
    new_outside, new_nets, new_order = read_def_text(def_in)

    # HELD DESIGN
    errors = []
    base_sections = sections(base_outside)
    new_sections = sections(new_outside)
    for name in sorted(set(base_sections) | set(new_sections)):
        before = base_sections.get(name, [])
        after = new_sections.get(name, [])
        if name == "VIAS":
            lost = [line for line in before[1:-1] if line not in after]
            if lost:
                errors.append(f"VIAS lost {lost[0].strip()}")
        elif before != after:
            differing = next((index for index, (one, two) in enumerate(zip(before, after)) if one != two),
                             min(len(before), len(after)))
            errors.append(f"{name} differs from the base at its line {differing + 1}")
    held = 0
    for name, entry in base_nets.items():
        if name in changed:
            continue
        if new_nets.get(name) != entry:
            errors.append(f"net {name} is not as in the base")
        held += 1
    for name in new_nets:
        if name not in base_nets and name not in changed:
            errors.append(f"net {name} is new but not on the list of changed nets")
    for name in changed:
        if name not in new_nets:
            errors.append(f"changed net {name} is missing")
    for name in extends:
        before = base_nets.get(name, "")
        after = new_nets.get(name, "")
        kept = before.split("+ ROUTED", 1)[1].rstrip().rstrip(";").rstrip() if "+ ROUTED" in before else None
        if kept is None or "+ ROUTED" not in after or not after.split("+ ROUTED", 1)[1].startswith(kept):
            errors.append(f"net {name} has lost wires that it had in the base")

    # Every changed net in one piece, read back from the DEF
    tcl(f"read_def {def_in}")
    block = design.getBlock()
    for name in changed:
        groups, pins = pieces(block.findNet(name))
        if groups > 1:
            errors.append(f"net {name} is in {groups} pieces over {pins} pins")
    if errors:
        for error in errors[:20]:
            print(f"meco_session: {error}")
        fail(f"{len(errors)} problems: a difference from the base outside the changed nets, or a changed net in pieces")
    log(f"held: {held} nets, the cells, pins and special nets exactly as in the base; {len(changed)} changed nets "
        "connected")

    # LAYERS
    # Wire length per metal layer and vias per cut layer of each changed net,
    # before and after. Patches (RECT) are left out of the lengths.
    database_tech = design.getTech().getDB().getTech()
    block_vias = {}
    for line in base_sections.get("VIAS", [])[1:-1] + new_sections.get("VIAS", [])[1:-1]:
        found = re.match(r"\s*- (\S+) .*\+ LAYERS (\S+) (\S+) (\S+)", line)
        if found:
            block_vias[found.group(1)] = found.group(2, 3, 4)

    def via_layers(via):
        if via in block_vias:
            return block_vias[via]
        tech_via = database_tech.findVia(via)
        if tech_via is None:
            fail(f"via {via} is neither in the LEF nor in the DEF")
        cuts = [box.getTechLayer().getName() for box in tech_via.getBoxes() if box.getTechLayer().getType() == "CUT"]
        if not cuts:
            fail(f"via {via} has no cut")
        return tech_via.getBottomLayer().getName(), cuts[0], tech_via.getTopLayer().getName()

    def layer_use(entry):
        use = collections.Counter()
        if entry is None or "+ ROUTED" not in entry:
            return use
        tokens = re.findall(r"\(|\)|[^\s()]+", entry.split("+ ROUTED", 1)[1])
        layer = tokens[0]
        point = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "NEW":
                layer = tokens[index + 1]
                point = None
                index += 1
            elif token == ";" or token.startswith("+"):
                break
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                index = close
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    use[layer] += abs(x - point[0]) + abs(y - point[1])
                point = (x, y)
            elif token == "RECT":
                index = tokens.index(")", index)
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 1
            elif token not in ("TAPER", "VIRTUAL"):
                bottom, cut, top = via_layers(token)
                use[cut] += 1
                layer = top if layer == bottom else bottom
            index += 1
        return use

    units = 1000
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(new_sections.get("HEADER", [])))
    if found:
        units = int(found.group(1))
    metal_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    cut_layers = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
    rows = []
    touched = collections.Counter()
    for name in sorted(changed):
        before = layer_use(base_nets.get(name))
        after = layer_use(new_nets.get(name))
        for layer in set(before) | set(after):
            if name not in extends or before[layer] != after[layer]:
                touched[layer] += 1
        rows.append((name, before, after))
    with open(report, "w") as channel:
        channel.write("Changed nets, wire length per metal layer (um) and vias per cut layer, base / fce_meco\n\n")
        channel.write(f"{'net':<34s}" + "".join(f"{layer:>16s}" for layer in metal_layers[:5] + cut_layers[:4]) + "\n")
        for name, before, after in rows:
            cells = [f"{before[layer] / units:.1f}/{after[layer] / units:.1f}" for layer in metal_layers[:5]]
            cells += [f"{before[layer]}/{after[layer]}" for layer in cut_layers[:4]]
            channel.write(f"{name.replace(chr(92), ''):<34s}" + "".join(f"{cell:>16s}" for cell in cells) + "\n")
        channel.write("\nLayers redrawn, with the number of nets (a net routed whole counts on every layer that it "
                      "used before or after, a net that keeps its wires only where its branch adds): "
                      + ", ".join(f"{layer} {touched[layer]}" for layer in metal_layers + cut_layers if touched[layer])
                      + "\n")
        above = [layer for layer in touched if layer in metal_layers[4:] + cut_layers[4:]]
        channel.write("Layers above Metal4 and Via4: " + ("none" if not above else " ".join(above)) + "\n")
    print(open(report).read(), flush=True)

elif step == "timing":
    # TIMING
    # As the final stage times the base: both corners from the extracted
    # layout, with sign-off's factors on capacitance.
    tcl("set ::clock_tree_built 1")
    tcl(f"open_checkpoint {os.environ['MECO_ODB']}")
    tcl("set_false_path -hold -from [get_ports scan_en]")
    tcl("write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $build_dir/final.v")
    tcl("define_process_corner -ext_model_index 0 X")
    tcl("extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules")
    for corner, factor in (("slow", 1.12), ("fast", 0.88)):
        tcl(f"adjust_rc -cc_factor {factor} -gndc_factor {factor}")
        tcl(f"write_spef $build_dir/final_{corner}.spef")
        tcl(f"read_spef -corner {corner} $build_dir/final_{corner}.spef")
    tcl("""
proc report_slack { file } {
  global clocks corners
  set channel [open $file w]
  puts $channel [format "%-10s %-6s %-6s %10s %10s %12s %10s" clock corner check worst_ns wns_ns tns_ns failing]
  foreach corner $corners {
    foreach {check side} {setup max hold min} {
      foreach clock $clocks {
        set worst 1e30
        set tns 0.0
        set failing 0
        foreach end [find_timing_paths -scenes $corner -path_group $clock -path_delay $side \\
                       -group_path_count 1000000 -endpoint_path_count 1] {
          set slack [sta::time_sta_ui [$end slack]]
          set worst [expr { min($worst, $slack) }]
          if { $slack < 0 } {
            set tns [expr { $tns + $slack }]
            incr failing
          }
        }
        puts $channel [format "%-10s %-6s %-6s %10.3f %10.3f %12.3f %10d" $clock $corner $check $worst \\
          [expr { min(0.0, $worst) }] $tns $failing]
      }
    }
  }
  close $channel
}
report_slack $report_dir/final.slack.rpt
report_to_file $report_dir/final.timing.rpt foreach corner $corners {
  foreach clock $clocks {
    report_checks -scenes $corner -path_delay max -group_path_count 3 -path_group $clock \\
      -format full_clock_expanded -fields {capacitance slew fanout}
    report_checks -scenes $corner -path_delay min -group_path_count 3 -path_group $clock \\
      -format full_clock_expanded -fields {capacitance slew fanout}
  }
}
report_to_file $report_dir/final.area.rpt report_design_area
report_to_file $report_dir/final.drv.rpt report_check_types -max_slew -max_capacitance -max_fanout -violators
""")
    print(open(tcl("set report_dir") + "/final.slack.rpt").read(), flush=True)

    # NEW PATHS
    # Through the output of a used spare, or from the flop. An endpoint that
    # misses hold at either corner is written out for the stage.
    outputs = " ".join(changed)
    flop = os.environ["MECO_FLOP"]
    rows = []
    misses = []
    for corner in ("slow", "fast"):
        for check, side in (("setup", "max"), ("hold", "min")):
            # A path search frees the path ends of the one before, so each
            # list is read before the next search.
            ends = []
            for through in (f"-through [get_pins {{{outputs}}}]", f"-from [get_cells {flop}]"):
                ends += tcl(f"""
                    set ends [find_timing_paths -scenes {corner} -path_delay {side} {through} \\
                                -group_path_count 1000 -endpoint_path_count 1]
                    join [lmap end $ends {{ list [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]] }}] "\\n"
                """).splitlines()
            if not ends:
                fail(f"no new path found at {corner} for {check}")
            worst = None
            for line in ends:
                slack, pin = line.split(" ", 1)
                slack = float(slack)
                pin = pin.strip("{}").replace("\\", "")
                if worst is None or slack < worst[0]:
                    worst = (slack, pin)
                if check == "hold" and slack < 0 and pin not in misses:
                    misses.append(pin)
            rows.append(f"{corner} {check} {len(ends)} {worst[0]:.3f} {worst[1]}")
    with open(report + ".txt", "w") as channel:
        channel.write("\n".join(rows) + "\n")
    if misses:
        with open(os.path.join(os.path.dirname(report), "meco_hold_misses.txt"), "w") as channel:
            channel.write(" ".join(misses) + "\n")
    tcl(f"""report_to_file {report}.rpt foreach {{corner side}} {{slow max fast min slow min fast max}} {{
  report_checks -scenes $corner -path_delay $side -through [get_pins {{{outputs}}}] -group_path_count 5 \\
    -format full_clock_expanded -fields {{capacitance slew fanout}}
  report_checks -scenes $corner -path_delay $side -from [get_cells {flop}] -group_path_count 3 \\
    -format full_clock_expanded -fields {{capacitance slew fanout}}
}}""")
    print("\n".join(rows), flush=True)

else:
    fail(f"unknown MECO_STEP {step}")
log("done")
