import collections
import hashlib
import itertools
import json
import os
import re
import subprocess
import time
import zlib

import numpy
import odb
from openroad import Design, Tech

started = time.time()
root_dir = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.environ.setdefault("DESIGN", "fce_eco")
os.environ.setdefault("DESIGN_JSON", os.path.join(root_dir, "designs", "fce_eco.json"))

tech = Tech()
design = Design(tech)


# evalTclString returns a Tcl error's message as if it were a result, so every
# command goes through catch here, and an error stops the stage.
def tcl_word(text):
    return "".join("\\n" if char == "\n" else "\\" + char if char in ' \t\\$[]{}";' else char for char in text)


def tcl(command):
    status = design.evalTclString(f"catch [list uplevel #0 {tcl_word(command)}] ::eco_tcl_result")
    result = design.evalTclString("set ::eco_tcl_result")
    if status == "1":
        raise RuntimeError(f"Tcl error: {result}\n  in: {command[:400]}")
    return result


tcl(f"source {root_dir}/flow/settings.tcl")
tcl("source $flow_dir/common.tcl")
tcl("source $flow_dir/clock.tcl")
build_dir = tcl("set build_dir")
report_dir = tcl("set report_dir")
base_dir = os.path.join(root_dir, "build", "fce")
os.makedirs(report_dir, exist_ok=True)
for name in os.listdir(report_dir):
    if name.startswith("eco_"):
        os.remove(os.path.join(report_dir, name))


def log(message):
    print(f"[eco {time.time() - started:7.1f} s] {message}", flush=True)


# LIBERTY FUNCTIONS
def read_liberty(path):
    cells = {}
    cell = pin = None
    groups = []
    for line in open(path):
        text = line.strip()
        opened = re.match(r"(\w+)\s*\((.*)\)\s*\{\s*$", text)
        if opened:
            kind, argument = opened.group(1), opened.group(2).strip().strip('"')
            groups.append(kind)
            if kind == "cell" and len(groups) == 2:
                cell = {"pins": {}, "ff": None, "sequential": False}
                cells[argument] = cell
            elif cell is not None and len(groups) == 3 and kind == "pin":
                pin = {"direction": None, "function": None, "enable": False}
                cell["pins"][argument] = pin
            elif cell is not None and len(groups) == 3 and kind == "ff":
                cell["ff"] = {"state": argument.split(",")[0].strip()}
            elif cell is not None and len(groups) == 3 and kind in ("latch", "statetable"):
                cell["sequential"] = True
            continue
        if text.startswith("}"):
            if groups:
                groups.pop()
            continue
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
        if cell is None or attribute is None or len(groups) != 3:
            continue
        key, value = attribute.group(1), attribute.group(2).strip()
        if groups[2] == "pin" and key in ("direction", "function"):
            pin[key] = value
        elif groups[2] == "pin" and key in ("clock_gate_enable_pin", "clock_gate_test_pin"):
            pin["enable"] = value == "true"
        elif groups[2] == "ff" and key in ("next_state", "clear", "preset"):
            cell["ff"][key] = value
    return cells


def compile_function(expression, cache={}):
    if expression in cache:
        return cache[expression]
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", expression)
    names = []
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position] if position < len(tokens) else None

    def atom():
        token = take()
        if token == "(":
            value = either()
            take()
        elif token == "!":
            value = f"(~{atom()})"
        elif token in ("0", "1"):
            value = "zero" if token == "0" else "ones"
        else:
            if token not in names:
                names.append(token)
            value = token
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def exclusive():
        value = atom()
        while peek() == "^":
            take()
            value = f"({value}^{atom()})"
        return value

    def both():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value}&{exclusive()})"
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = f"({value}|{both()})"
        return value

    body = either()
    cache[expression] = (eval(f"lambda {', '.join(['zero', 'ones'] + names)}: {body}"), names)
    return cache[expression]


liberty = read_liberty(tcl("set synth_lib"))
identity = set()
for name, cell in liberty.items():
    inputs = [pin for pin in cell["pins"] if cell["pins"][pin]["direction"] == "input"]
    functions = [entry["function"] for entry in cell["pins"].values() if entry["direction"] == "output"]
    if inputs == ["A"] and functions == ["A"]:
        identity.add(name)
inverters = {name for name, cell in liberty.items()
             if [entry["function"] for entry in cell["pins"].values() if entry["direction"] == "output"] == ["!(A)"]
             and sum(entry["direction"] == "input" for entry in cell["pins"].values()) == 1}
inverter = ("sg13g2_inv_1", "A")
multiplexer = "sg13g2_mux2_1"


# NETLISTS
# Flat, with names as the RTL gives them, without escapes
class Netlist:
    def __init__(self):
        self.cells = {}
        self.ports = {}
        self.inputs = []
        self.outputs = []
        self.output_pins = collections.defaultdict(set)
        self.journal = None

    def add_cell(self, name, master, pins):
        self.cells[name] = (master, dict(pins))
        if self.journal is not None:
            self.journal.append(("added", name))

    def remove_cell(self, name):
        if self.journal is not None:
            self.journal.append(("removed", name, self.cells[name]))
        del self.cells[name]

    def connect(self, name, pin, net):
        pins = self.cells[name][1]
        if self.journal is not None:
            self.journal.append(("pin", name, pin, pins.get(pin)))
        if net is None:
            pins.pop(pin, None)
        else:
            pins[pin] = net

    def undo(self, mark):
        while len(self.journal) > mark:
            entry = self.journal.pop()
            if entry[0] == "added":
                del self.cells[entry[1]]
            elif entry[0] == "removed":
                self.cells[entry[1]] = entry[2]
            elif entry[3] is None:
                self.cells[entry[1]][1].pop(entry[2], None)
            else:
                self.cells[entry[1]][1][entry[2]] = entry[3]

    def drivers(self):
        result = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in self.output_pins[master]:
                    result[net] = (name, pin)
        return result

    def loads(self):
        result = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin not in self.output_pins[master]:
                    result[net].append((name, pin))
        return result


def output_pin(master):
    return next(pin for pin, entry in liberty[master]["pins"].items() if entry["direction"] == "output")


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_database_netlist(block):
    netlist = Netlist()
    for bterm in block.getBTerms():
        name = plain(bterm.getName())
        netlist.ports[name] = plain(bterm.getNet().getName()) if bterm.getNet() else None
        (netlist.inputs if bterm.getIoType() == "INPUT" else netlist.outputs).append(name)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or not master.getMTerms():
            continue
        pins = {}
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            if iterm.isOutputSignal():
                netlist.output_pins[master.getName()].add(iterm.getMTerm().getName())
            if iterm.getNet() is not None:
                pins[iterm.getMTerm().getName()] = plain(iterm.getNet().getName())
        netlist.cells[plain(inst.getName())] = (master.getName(), pins)
    return netlist


def read_synthesized_netlist(path):
    converted = os.path.join(build_dir, "eco_synth.json")
    libraries = " ".join(f"read_liberty -lib {lib};" for lib in tcl("set corner_libs(slow)").split())
    subprocess.run(["yosys", "-q", "-p", f"{libraries} read_verilog {path}; write_json {converted}"],
                   check=True, env=dict(os.environ, TMPDIR="/tmp"))
    data = json.load(open(converted))
    top = next(module for module in data["modules"].values() if "blackbox" not in module["attributes"])
    netlist = Netlist()
    names = {}
    for name, entry in sorted(top["netnames"].items(), key=lambda item: item[1].get("hide_name", 0), reverse=True):
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, int):
                names[bit] = f"{name}[{index + entry.get('offset', 0)}]" if len(entry["bits"]) > 1 else name

    def net_name(bit):
        return {"0": "constant_0", "1": "constant_1"}.get(bit, "constant_0") if isinstance(bit, str) else names[bit]

    for name, port in top["ports"].items():
        for index, bit in enumerate(port["bits"]):
            port_name = name if len(port["bits"]) == 1 else f"{name}[{index}]"
            netlist.ports[port_name] = net_name(bit)
            (netlist.inputs if port["direction"] == "input" else netlist.outputs).append(port_name)
    for name, cell in top["cells"].items():
        pins = {}
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                netlist.output_pins[cell["type"]].update([pin] if len(bits) == 1 else
                                                         [f"{pin}[{index}]" for index in range(len(bits))])
            for index, bit in enumerate(bits):
                pins[pin if len(bits) == 1 else f"{pin}[{index}]"] = net_name(bit)
        netlist.cells[name] = (cell["type"], pins)
    os.remove(converted)
    return netlist


# SIMULATION
# Register outputs, input ports, macro and clock-gate outputs are sources,
# keyed by name so that both netlists get the same values. Register next
# states, clock-gate enables, macro inputs and output ports other than the
# inserted scan outputs are the compare points.
words = 1024
scan_ports = re.compile(r"scan_out\[\d+\]$")


class Simulation:
    def __init__(self, netlist, stimulus):
        self.netlist = netlist
        self.sources = {}
        self.points = {}
        steps = []
        for name, (master, pins) in netlist.cells.items():
            cell = liberty.get(master)
            outputs = [pin for pin in pins if pin in netlist.output_pins[master]]
            if cell is None:
                for pin, net in pins.items():
                    if pin in outputs:
                        self.sources[net] = (f"{name}/{pin}", False)
                    else:
                        self.points[("pin", name, pin)] = (None, [net])
            elif cell["ff"]:
                for pin in outputs:
                    self.sources[pins[pin]] = (name, cell["pins"][pin]["function"] != cell["ff"]["state"])
                for kind in ("next_state", "clear", "preset"):
                    if cell["ff"].get(kind):
                        function, names = compile_function(cell["ff"][kind])
                        self.points[(kind, name)] = (function, [pins.get(pin) for pin in names])
            elif cell["sequential"]:
                for pin in outputs:
                    self.sources[pins[pin]] = (f"{name}/{pin}", False)
                for pin, entry in cell["pins"].items():
                    if entry["enable"] and pin in pins:
                        self.points[("enable", name, pin)] = (None, [pins[pin]])
            else:
                for pin in outputs:
                    function, names = compile_function(cell["pins"][pin]["function"])
                    steps.append((pins[pin], function, [pins.get(input_pin) for input_pin in names], name))
        for port in netlist.inputs:
            self.sources.setdefault(netlist.ports[port], (port, False))
        for port in netlist.outputs:
            if not scan_ports.match(port):
                self.points[("port", port)] = (None, [netlist.ports[port]])
        self.order = self.sort(steps)
        self.run(stimulus)

    @staticmethod
    def sort(steps):
        by_net = {step[0]: step for step in steps}
        state = {}
        order = []
        for first in steps:
            if first[0] in state:
                continue
            stack = [(first, 0)]
            while stack:
                step, index = stack.pop()
                state[step[0]] = 1
                while index < len(step[2]):
                    source = step[2][index]
                    index += 1
                    if source in by_net and source not in state:
                        stack.append((step, index))
                        stack.append((by_net[source], 0))
                        break
                    if source in by_net and state[source] == 1:
                        raise RuntimeError(f"combinational loop through {source}")
                else:
                    state[step[0]] = 2
                    order.append(step)
        return order

    def run(self, stimulus):
        zero = numpy.zeros(words, dtype=numpy.uint64)
        ones = ~zero
        values = {"constant_0": zero, "constant_1": ones}
        for net, (key, inverted) in self.sources.items():
            values[net] = ~stimulus[key] if inverted else stimulus[key]
        for net, function, inputs, name in self.order:
            values[net] = function(zero, ones, *[values.get(source, zero) for source in inputs])
        self.values = values
        self.zero = zero
        self.ones = ones

    def value(self, net):
        return self.values.get(net, self.zero)

    def point_values(self):
        result = {}
        for key, (function, nets) in self.points.items():
            if function is None:
                result[key] = self.value(nets[0])
            else:
                result[key] = function(self.zero, self.ones, *[self.value(net) for net in nets])
        return result


def signature(value):
    return hashlib.blake2b(value.tobytes(), digest_size=16).digest()


# Each bus (the same name but for its last index) takes one kind of value per
# pattern: random, sparse, dense, all zero, all one, or a random number below a
# random bit, positive or negative. Small numbers and sparse buses reach the
# corner cases of compares and enables that uniform values miss. Values
# depend only on the seed and the name, so both netlists see the same.
class Stimulus(dict):
    def __init__(self, seed):
        super().__init__()
        self.seed = seed
        self.groups = {}

    @staticmethod
    def pack(flags):
        return numpy.packbits(flags, bitorder="little").view(numpy.uint64)

    def __missing__(self, key):
        if key == "scan_en":
            self[key] = numpy.zeros(words, dtype=numpy.uint64)
            return self[key]
        indexed = re.match(r"(.*)\[(\d+)\]([^\[]*)$", key)
        group, bit = (indexed.group(1) + "[]" + indexed.group(3), int(indexed.group(2))) if indexed else (key, 0)
        if group not in self.groups:
            generator = numpy.random.default_rng(zlib.crc32(f"{self.seed}:{group}".encode()))
            kinds = generator.integers(0, 7, 64 * words)
            cuts = generator.integers(0, 41, 64 * words)
            self.groups[group] = ([self.pack(kinds == kind) for kind in range(7)], cuts, {})
        masks, cuts, below = self.groups[group]
        if bit not in below:
            below[bit] = self.pack(cuts > bit)
        generator = numpy.random.default_rng(zlib.crc32(f"{self.seed}:{key}".encode()))
        random_words = generator.integers(0, 1 << 64, (4, words), dtype=numpy.uint64, endpoint=False)
        sparse = random_words[0] & random_words[1] & random_words[2]
        value = (random_words[3] & masks[0]) | (sparse & masks[1]) | (~sparse & masks[2]) | masks[4]
        value |= random_words[3] & below[bit] & masks[5]
        value |= (random_words[3] | ~below[bit]) & masks[6]
        self[key] = value
        return value


def compare(base, synthesized, ignored=()):
    base_points = base.point_values()
    failing = {}
    for key, value in synthesized.point_values().items():
        if key in ignored:
            continue
        if key not in base_points:
            raise RuntimeError(f"{key} of the synthesized netlist has no counterpart in the database")
        if not numpy.array_equal(value, base_points[key]):
            failing[key] = value ^ base_points[key]
    return failing


# FUNCTIONAL PATCH
# The database's netlist is made equal to the synthesized one by copying
# synthesized logic into it, and a copy stops at every net whose signature a
# database net already has. Upstream first, a new net that differs from a
# database net in under 1% of the patterns takes that net's place, at the
# highest point of its buffer and inverter tree and in every clone. The old
# net is then gated with the cheapest new net that makes the difference (AND,
# OR, XOR or a multiplexer), or replaced by a full copy. Compare points that
# still differ are driven from a copy of their synthesized input. A step is
# kept only if it mends compare points and breaks none.
near_limit = 0.01
near_words = 64
two_input = {
    ("and", False): ("sg13g2_and2_1", "A", "B"),
    ("and", True): ("sg13g2_nor2b_1", "B_N", "A"),
    ("or", False): ("sg13g2_or2_1", "A", "B"),
    ("or", True): ("sg13g2_nand2b_1", "A_N", "B"),
    ("xor", False): ("sg13g2_xor2_1", "A", "B"),
    ("xor", True): ("sg13g2_xnor2_1", "A", "B"),
}


class Patch:
    def __init__(self, base, synthesized, stimulus, tie_cells, ignored):
        self.base = base
        self.synthesized = synthesized
        self.stimulus = stimulus
        self.tie_cells = tie_cells
        self.synthesized_simulation = Simulation(synthesized, stimulus)
        self.synthesized_drivers = synthesized.drivers()
        self.position = {step[0]: index for index, step in enumerate(self.synthesized_simulation.order)}
        self.signatures = {net: signature(value) for net, value in self.synthesized_simulation.values.items()}
        self.cells_added = 0
        self.nets_added = 0
        self.changes = []
        self.targets = []
        self.ignored = ignored
        self.refresh()

    def refresh(self):
        self.simulation = Simulation(self.base, self.stimulus)
        self.drivers = self.base.drivers()
        self.loads = self.base.loads()
        constant = {signature(self.simulation.zero), signature(self.simulation.ones)}
        self.index = collections.defaultdict(list)
        for net, value in self.simulation.values.items():
            key = signature(value)
            if key not in constant and net in self.drivers:
                self.index[key].append(net)
        self.constant = constant
        self.source_nets = {source: net for net, source in self.simulation.sources.items()}
        self.copies = {}
        self.failing = compare(self.simulation, self.synthesized_simulation, self.ignored)

    def fanout(self, net):
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in found:
                continue
            found.add(current)
            for cell, pin in self.loads.get(current, []):
                master, pins = self.base.cells[cell]
                if master in liberty and not liberty[master]["ff"] and not liberty[master]["sequential"]:
                    stack.extend(pins[output] for output in self.base.output_pins[master] if output in pins)
        return found

    def downstream(self, loads):
        """The nets that the given loads reach through logic."""
        found = set()
        for cell, pin in loads:
            master, pins = self.base.cells[cell]
            if master in liberty and not liberty[master]["ff"] and not liberty[master]["sequential"]:
                for output in self.base.output_pins[master]:
                    if output in pins:
                        found |= self.fanout(pins[output])
        return found

    def pick(self, nets, forbidden):
        usable = [net for net in nets if net not in forbidden]
        if not usable:
            return None
        roots = [net for net in usable if self.base.cells[self.drivers[net][0]][0] not in identity]
        return min(roots or usable)

    def existing(self, net, forbidden):
        """The database net that already carries a synthesized net, if any."""
        source = self.synthesized_simulation.sources.get(net)
        if source is not None:
            if source not in self.source_nets:
                raise RuntimeError(f"source {source[0]} of {net} is missing from the database")
            return self.source_nets[source]
        key = self.signatures.get(net)
        if key is None or key in self.constant:
            return None
        return self.pick(self.index.get(key, []), forbidden)

    def cost(self, net, forbidden, seen):
        if net in seen or net in self.copies or self.existing(net, forbidden) is not None:
            return 0
        seen.add(net)
        if net not in self.synthesized_drivers:
            return 1
        cell, pin = self.synthesized_drivers[net]
        master, pins = self.synthesized.cells[cell]
        inputs = [source for input_pin, source in pins.items() if input_pin not in self.synthesized.output_pins[master]]
        own = 0 if master in identity else 1
        return own + sum(self.cost(source, forbidden, seen) for source in inputs)

    def new_net(self):
        self.nets_added += 1
        return f"eco_net_{self.nets_added}"

    def new_cell(self, master, pins):
        self.base.output_pins[master] |= {pin for pin, entry in liberty[master]["pins"].items()
                                          if entry["direction"] == "output"}
        self.cells_added += 1
        name = f"eco_cell_{self.cells_added}"
        self.base.add_cell(name, master, pins)
        return name

    def tie(self, high):
        master, pin = self.tie_cells[high]
        net = self.new_net()
        self.new_cell(master, {pin: net})
        return net

    def copy(self, net, forbidden):
        if net in self.copies:
            return self.copies[net]
        if net in ("constant_0", "constant_1"):
            result = self.tie(net == "constant_1")
        elif (result := self.existing(net, forbidden)) is None:
            if net not in self.synthesized_drivers:
                raise RuntimeError(f"{net} has no driver in the synthesized netlist")
            cell, pin = self.synthesized_drivers[net]
            master, pins = self.synthesized.cells[cell]
            inputs = {input_pin: source for input_pin, source in pins.items()
                      if input_pin not in self.synthesized.output_pins[master]}
            if master in identity:
                result = self.copy(inputs["A"], forbidden)
            else:
                connections = {input_pin: self.copy(source, forbidden) for input_pin, source in inputs.items()}
                result = self.new_net()
                self.new_cell(master, {**connections, pin: result})
        self.copies[net] = result
        return result

    def move_loads(self, target, loads, ports):
        for cell, pin in loads:
            self.base.connect(cell, pin, target)
        for port in ports:
            self.base.ports[port] = target

    def attempt(self, change):
        """Applies a change and keeps it if it mends points and breaks none."""
        before = set(self.failing)
        mark = len(self.base.journal)
        targets = len(self.targets)
        ports_before = dict(self.base.ports)
        change()
        self.refresh()
        after = set(self.failing)
        if after < before:
            return True
        self.base.undo(mark)
        del self.targets[targets:]
        self.base.ports = ports_before
        self.refresh()
        return False

    # Gates that turn the old value into the new one: AND, OR or XOR with a
    # net of the new net's cone, or a multiplexer that keeps the old value
    # under one net of the cone and takes another under its complement. The
    # cheapest to copy is taken.
    def gate_for(self, new, old, net, forbidden):
        cone = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current in ("constant_0", "constant_1"):
                continue
            seen.add(current)
            if current != net:
                cone.append(current)
            if current in self.synthesized_drivers and self.existing(current, forbidden) is None:
                cell, pin = self.synthesized_drivers[current]
                master, pins = self.synthesized.cells[cell]
                stack.extend(source for input_pin, source in pins.items()
                             if input_pin not in self.synthesized.output_pins[master])
        if not cone:
            return None
        values = numpy.stack([self.synthesized_simulation.value(current) for current in cone])
        costs = [self.cost(current, forbidden, set()) for current in cone]
        options = []
        if not numpy.any(new & ~old):
            for inverted, candidates in ((False, values), (True, ~values)):
                fits = ~numpy.any(new & ~candidates, axis=1) & ~numpy.any(old & ~new & candidates, axis=1)
                options += [(costs[index], ("and", inverted), [cone[index]]) for index in numpy.flatnonzero(fits)]
        if not numpy.any(old & ~new):
            for inverted, candidates in ((False, values), (True, ~values)):
                fits = ~numpy.any(candidates & ~new, axis=1) & ~numpy.any(new & ~old & ~candidates, axis=1)
                options += [(costs[index], ("or", inverted), [cone[index]]) for index in numpy.flatnonzero(fits)]
        difference = new ^ old
        for inverted, candidates in ((False, values), (True, ~values)):
            fits = ~numpy.any(candidates ^ difference, axis=1)
            options += [(costs[index], ("xor", inverted), [cone[index]]) for index in numpy.flatnonzero(fits)]
        mismatch = values ^ new
        for old_on_one, candidates in ((True, values), (False, ~values)):
            keeps = numpy.flatnonzero(~numpy.any(candidates & difference, axis=1))
            for index in sorted(keeps, key=lambda index: costs[index])[:50]:
                others = numpy.flatnonzero(~numpy.any(mismatch & ~candidates[index], axis=1))
                if len(others):
                    other = min(others, key=lambda other: costs[other])
                    seen = set()
                    shared = self.cost(cone[index], forbidden, seen) + self.cost(cone[other], forbidden, seen)
                    options.append((shared, ("mux", old_on_one), [cone[index], cone[other]]))
        return min(options, default=None, key=lambda option: option[0])

    def redrive(self, net, inverted, old_net, loads=None, ports=None):
        """Drives the loads of old_net from a patch that gives net's function,
        or its complement."""
        if loads is None:
            loads = list(self.loads.get(old_net, []))
            ports = [port for port in self.base.outputs if self.base.ports[port] == old_net]
        forbidden = self.downstream(loads)
        new = self.synthesized_simulation.value(net)
        new = ~new if inverted else new
        full = self.cost(net, forbidden, set()) + (1 if inverted else 0)
        gate = self.gate_for(new, self.simulation.value(old_net), net, forbidden) if old_net else None
        if gate is not None and gate[0] + 1 < full:
            cost, (operation, flag), nets = gate
            sources = [self.copy(source, forbidden) for source in nets]
            if operation == "mux":
                master = multiplexer
                pins = {"S": sources[0], "A1" if flag else "A0": old_net, "A0" if flag else "A1": sources[1]}
            else:
                master, old_pin, gate_pin = two_input[(operation, flag)]
                pins = {old_pin: old_net, gate_pin: sources[0]}
            target = self.new_net()
            self.new_cell(master, {**pins, output_pin(master): target})
            if operation == "mux":
                self.decision = f"multiplexer selected by {nets[0]} from {nets[1]}, " \
                    f"{cost + 1} new {'cell' if cost == 0 else 'cells'}"
            else:
                self.decision = f"{operation.upper()} with {'the complement of ' if flag else ''}{nets[0]}, " \
                    f"{cost + 1} new {'cell' if cost == 0 else 'cells'}"
        else:
            target = self.copy(net, forbidden)
            if inverted:
                source, target = target, self.new_net()
                self.new_cell(inverter[0], {inverter[1]: source, output_pin(inverter[0]): target})
            self.decision = f"copy, {full} new {'cell' if full == 1 else 'cells'}"
        self.move_loads(target, loads, ports or [])
        self.targets.append(target)
        return target

    def climb(self, net, old_net):
        """The highest net above old_net, through buffers and inverters, that
        is still near net's function or its complement."""
        limit = near_limit * 64 * near_words
        value = self.synthesized_simulation.value(net)[:near_words]
        inverted = False
        while old_net in self.drivers:
            cell, pin = self.drivers[old_net]
            master, pins = self.base.cells[cell]
            if master in identity:
                flip = False
            elif master in inverters:
                flip = True
            else:
                break
            above = pins["A"]
            distance = numpy.bitwise_count(self.simulation.value(above)[:near_words] ^ (
                ~value if inverted != flip else value)).sum()
            if distance > limit:
                break
            old_net, inverted = above, inverted != flip
        return old_net, inverted

    def unmatched_cone(self):
        stack = []
        for key in self.failing:
            stack.extend(net for net in self.synthesized_simulation.points[key][1] if net is not None)
        found = {}
        while stack:
            net = stack.pop()
            if net in found or net in ("constant_0", "constant_1"):
                continue
            if self.existing(net, ()) is not None:
                continue
            found[net] = self.position.get(net, -1)
            if net in self.synthesized_drivers:
                cell, pin = self.synthesized_drivers[net]
                master, pins = self.synthesized.cells[cell]
                stack.extend(source for input_pin, source in pins.items()
                             if input_pin not in self.synthesized.output_pins[master])
        unique = {}
        for net in sorted(found, key=found.get):
            unique.setdefault(self.signatures.get(net), net)
        return list(unique.values())

    def base_cone(self):
        stack = []
        for key in self.failing:
            stack.extend(net for net in self.simulation.points[key][1] if net is not None)
        found = set()
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            if net in self.drivers:
                cell, pin = self.drivers[net]
                master, pins = self.base.cells[cell]
                if master in liberty and not liberty[master]["ff"] and not liberty[master]["sequential"]:
                    stack.extend(source for input_pin, source in pins.items()
                                 if input_pin not in self.base.output_pins[master])
        return sorted(found)

    def near_matches(self):
        candidates = self.base_cone()
        if not candidates:
            return False
        matrix = numpy.stack([self.simulation.value(net)[:near_words] for net in candidates])
        limit = near_limit * 64 * near_words
        tried = set()
        for net in self.unmatched_cone():
            distances = numpy.bitwise_count(matrix ^ self.synthesized_simulation.value(net)[:near_words]).sum(axis=1)
            best = int(numpy.argmin(distances))
            if distances[best] > limit:
                continue
            old_net, inverted = self.climb(net, candidates[best])
            if old_net in tried:
                continue
            tried.add(old_net)
            clones = [other for other in self.index.get(signature(self.simulation.value(old_net)), [])
                      if self.base.cells[self.drivers[other][0]][0] not in identity] or [old_net]
            below = set()
            for clone in clones:
                below |= self.fanout(clone) - {clone}
            clones = [clone for clone in clones if clone not in below]

            def change():
                for clone in clones:
                    self.redrive(net, inverted, clone)
            mark = len(self.targets)
            if self.attempt(change):
                self.changes.append((clones, net, inverted, self.decision, self.targets[mark:]))
                log(f"{' '.join(clones)} driven again as {'the complement of ' if inverted else ''}{net} "
                    f"by {self.decision}, {len(self.failing)} points differ")
                return True
        return False

    def root(self, net):
        while net in self.drivers:
            cell, pin = self.drivers[net]
            master, pins = self.base.cells[cell]
            if master not in identity or len(self.loads.get(pins["A"], [])) != 1:
                break
            net = pins["A"]
        return net

    def point_pin(self, key):
        """The cell and pin, or the output port, of a compare point."""
        if key[0] == "port":
            return None, key[1]
        if key[0] in ("pin", "enable"):
            return key[1], key[2]
        master = self.synthesized.cells[key[1]][0]
        function, names = compile_function(liberty[master]["ff"][key[0]])
        if len(names) != 1:
            raise RuntimeError(f"{key[1]} has {key[0]} {liberty[master]['ff'][key[0]]}")
        return key[1], names[0]

    def points(self):
        """Drives the points that still differ from copies, roots upstream first."""
        roots = {}
        for key in self.failing:
            cell, pin = self.point_pin(key)
            if cell is None:
                net = self.base.ports[pin]
                synthesized_net = self.synthesized.ports[pin]
            else:
                net = self.base.cells[cell][1].get(pin)
                synthesized_net = self.synthesized.cells[cell][1][pin]
            roots[key] = (cell, pin, net, self.root(net) if net is not None else None, synthesized_net)
        reached = set()
        for cell, pin, net, root, synthesized_net in roots.values():
            if root is not None:
                reached |= self.fanout(root) - {root}
        ready = [key for key, entry in roots.items() if entry[3] not in reached]
        decisions = collections.Counter()
        cell_counts = collections.Counter()

        def change():
            for key in ready:
                cell, pin, net, root, synthesized_net = roots[key]
                if cell is None:
                    self.redrive(synthesized_net, False, root, [], [pin])
                elif root is None or root == net:
                    self.redrive(synthesized_net, False, root, [(cell, pin)], [])
                else:
                    self.redrive(synthesized_net, False, root)
                kind, cells = self.decision.rsplit(", ", 1)
                decisions[kind.split(" selected")[0]] += 1
                cell_counts[kind.split(" selected")[0]] += int(cells.split()[0])
        if not ready or not self.attempt(change):
            raise RuntimeError(f"{len(ready)} compare points could not be mended, for example {ready[:3]}")
        summary = ", ".join(f"{count} by {decision} ({cell_counts[decision]} new cells)"
                            for decision, count in decisions.items())
        self.changes.append(([key[1] if key[0] == "port" else f"{key[1]}/{self.point_pin(key)[1]}" for key in ready],
                             None, False, summary, []))
        log(f"{len(ready)} compare points driven again ({summary}), {len(self.failing)} differ")


# DATABASE
tcl("set_thread_count $threads")
tcl("read_libraries")
tcl(f"read_db {base_dir}/final.odb")
block = design.getBlock()
database = block.getDataBase()
units = block.getDbUnitsPerMicron()
start_cells = {}
for inst in block.getInsts():
    start_cells[plain(inst.getName())] = (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient(),
                                          inst.getPlacementStatus())
start_connections = {}
for net in block.getNets():
    start_connections[plain(net.getName())] = sorted((plain(iterm.getInst().getName()), iterm.getMTerm().getName())
                                                     for iterm in net.getITerms())

# SPARE CELLS
# The base's spare islands stay as they were for a later metal fix: every
# spare cell keeps its master, place and pins, and every net that a spare
# drives keeps its pins. The stage stops as soon as one has changed.
spare_prefix = tcl("set spare_prefix")


def spare(inst):
    return plain(inst.getName()).startswith(spare_prefix)


def spare_driven(net):
    return any(iterm.isOutputSignal() and spare(iterm.getInst()) for iterm in net.getITerms())


def spare_state():
    state = {}
    for inst in block.getInsts():
        if not spare(inst):
            continue
        pins = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            pins.append((iterm.getMTerm().getName(), plain(net.getName()) if net else None))
            if net is not None and iterm.isOutputSignal():
                state[("net", plain(net.getName()))] = (net.isDoNotTouch(), sorted(
                    (plain(other.getInst().getName()), other.getMTerm().getName()) for other in net.getITerms()))
        state[("cell", plain(inst.getName()))] = (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient(),
                                                  inst.getPlacementStatus(), inst.isDoNotTouch(), sorted(pins))
    return state


def check_spares(step):
    now = spare_state()
    changed = sorted(key[1] for key in set(spare_start) | set(now) if spare_start.get(key) != now.get(key))
    if changed:
        raise RuntimeError(f"{step} changed {len(changed)} spare cells or their nets, for example {changed[:5]}")


spare_start = spare_state()
spare_nets = {plain(iterm.getNet().getName()) for inst in block.getInsts() if spare(inst) for iterm in inst.getITerms()
              if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")}
log(f"{sum(key[0] == 'cell' for key in spare_start)} spare cells")

# NETLISTS
base = read_database_netlist(block)
synthesized = read_synthesized_netlist(os.path.join(build_dir, "1_synth.v"))
original = {name: (master, dict(pins)) for name, (master, pins) in base.cells.items()}
original_ports = dict(base.ports)
log(f"database {len(base.cells)} cells, synthesized netlist {len(synthesized.cells)} cells")

# NEW REGISTERS
scan_twin = dict(zip(*[iter(tcl("set scan_twin").split())] * 2))
new_registers = sorted(name for name, (master, pins) in synthesized.cells.items()
                       if master in liberty and liberty[master]["ff"] and name not in base.cells)
base_nets = {net for master, pins in base.cells.values() for net in pins.values()} | set(base.ports.values())
for name in new_registers:
    master, pins = synthesized.cells[name]
    twin = scan_twin.get(master, master)
    base.output_pins[twin] |= {pin for pin, entry in liberty[twin]["pins"].items() if entry["direction"] == "output"}
    outputs = {pin: net if net not in base_nets else f"{net}_eco" for pin, net in pins.items()
               if pin in base.output_pins[twin]}
    base.add_cell(name, twin, outputs)
log(f"new registers: {' '.join(new_registers)}")

# DEAD LOGIC
def dead_cells(netlist, spared):
    loads = netlist.loads()
    port_nets = {netlist.ports[port] for port in netlist.outputs}
    found = []
    for name, (master, pins) in netlist.cells.items():
        if name in spared or master not in liberty or liberty[master]["ff"] or liberty[master]["sequential"]:
            continue
        outputs = [net for pin, net in pins.items() if pin in netlist.output_pins[master]]
        if outputs and not any(loads.get(net) or net in port_nets for net in outputs):
            found.append(name)
    return found


spared = set(dead_cells(base, set()))

# PATCH
tie_cells = {True: tuple(tcl("set tie_high").split()), False: tuple(tcl("set tie_low").split())}
base.journal = []
patch = Patch(base, synthesized, Stimulus(1), tie_cells,
              {(kind, name) for name in new_registers for kind in ("clear", "preset")})
log(f"{len(patch.failing)} compare points differ")
while patch.failing:
    if not patch.near_matches():
        patch.points()

while dead := dead_cells(base, spared):
    for name in dead:
        base.remove_cell(name)
log(f"patch: {sum(name not in original for name in base.cells)} cells added, "
    f"{sum(name not in base.cells for name in original)} removed")

# ROUTER
# Fill goes before any edit, and the global router starts incremental mode,
# so that it follows every net the edits and the repairs change.
tcl("remove_fillers")
tcl("set_routing_layers -signal $signal_layers -clock $clock_layers")
tcl("set_global_routing_layer_adjustment Metal2 0.65")
tcl("set_global_routing_layer_adjustment Metal3 0.5")
tcl("set_global_routing_layer_adjustment Metal4-Metal5 0.15")
tcl("global_route -start_incremental")

# DATABASE EDITS
nets = {plain(net.getName()): net for net in block.getNets()}
insts = {plain(inst.getName()): inst for inst in block.getInsts()}
bterms = {plain(bterm.getName()): bterm for bterm in block.getBTerms()}


def database_net(name):
    if name not in nets:
        nets[name] = odb.dbNet_create(block, escaped(name))
    return nets[name]


cells_removed = sorted(name for name in original if name not in base.cells)
cells_added = sorted(name for name in base.cells if name not in original)
for name in cells_removed:
    odb.dbInst_destroy(insts.pop(name))
for name in cells_added:
    master, pins = base.cells[name]
    insts[name] = odb.dbInst_create(block, database.findMaster(master), escaped(name))
    for pin, net in pins.items():
        insts[name].findITerm(pin).connect(database_net(net))
for name, (master, pins) in base.cells.items():
    if name in original and pins != original[name][1]:
        for pin in set(pins) | set(original[name][1]):
            if pins.get(pin) != original[name][1].get(pin):
                iterm = insts[name].findITerm(pin)
                iterm.disconnect()
                if pins.get(pin) is not None:
                    iterm.connect(database_net(pins[pin]))
for port, net in base.ports.items():
    if net != original_ports[port]:
        bterms[port].disconnect()
        bterms[port].connect(database_net(net))

# Driverless nets lose their diodes
diodes_removed = []
for name, net in list(nets.items()):
    iterms = list(net.getITerms())
    if (name in start_connections and len(iterms) < len(start_connections[name]) and not net.getBTerms()
            and not any(iterm.isOutputSignal() for iterm in iterms)
            and all(iterm.getInst().getMaster().getType() == "CORE_ANTENNACELL" for iterm in iterms)):
        for iterm in iterms:
            diodes_removed.append(plain(iterm.getInst().getName()))
            odb.dbInst_destroy(insts.pop(diodes_removed[-1]))
        odb.dbNet_destroy(net)
        del nets[name]
log(f"database: {len(cells_added)} cells added, {len(cells_removed)} removed, {len(diodes_removed)} diodes removed")

# PLACEMENT BY LOADS
def pin_point(iterm):
    box = iterm.getInst().getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def place_by_loads(movable, iterations=40):
    moving = {inst.getId() for inst in movable}
    points = {}
    links = {}
    for inst in movable:
        key = inst.getId()
        points[key] = []
        links[key] = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            for other in net.getITerms():
                if other.getInst().getId() == key or \
                        not (other.isOutputSignal() if iterm.isInputSignal() else other.isInputSignal()):
                    continue
                if other.getInst().getId() in moving:
                    links[key].append(other.getInst().getId())
                else:
                    points[key].append(pin_point(other))
            for bterm in net.getBTerms():
                box = bterm.getBBox()
                points[key].append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    core = block.getCoreArea()
    centre = ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)
    where = {key: tuple(numpy.mean(points[key], axis=0)) if points[key] else centre for key in points}
    for _ in range(iterations):
        for key in points:
            targets = points[key] + [where[other] for other in links[key]]
            if targets:
                where[key] = tuple(numpy.mean(targets, axis=0))
    return where


def put(inst, point):
    master = inst.getMaster()
    inst.setLocation(int(point[0] - master.getWidth() / 2), int(point[1] - master.getHeight() / 2))
    inst.setPlacementStatus("PLACED")


new_cells = [insts[name] for name in cells_added]
where = place_by_loads(new_cells)

# CLOCK LEAVES
# Each new register goes on a leaf of its own gate, placed at the leaf driver,
# where the leaf has room under the fanout limit. The
# gate and its copies drive their leaves over clock buffers, which are walked
# down to the nets that clock registers.
max_fanout = 8 # Liberty's default_max_fanout, which binds clocks too
synthesized_drivers = synthesized.drivers()


def leaf_nets(net):
    loads = [iterm for iterm in net.getITerms()
             if iterm.isInputSignal() and not iterm.getInst().getMaster().getName().startswith("sg13g2_antenna")]
    buffers = [iterm.getInst() for iterm in loads if iterm.getInst().getMaster().getName().startswith("sg13g2_buf_")]
    if not buffers:
        return [net]
    if len(buffers) != len(loads):
        raise RuntimeError(f"clock net {plain(net.getName())} drives buffers and registers together")
    return [leaf for inst in buffers
            for leaf in leaf_nets(inst.findITerm(output_pin(inst.getMaster().getName())).getNet())]


leaf_of = {}
groups = collections.defaultdict(list)
for name in new_registers:
    gate = synthesized_drivers[synthesized.cells[name][1]["CLK"]][0]
    groups[gate].append(name)
for gate, registers in groups.items():
    leaves = []
    for inst_name, inst in insts.items():
        if re.fullmatch(re.escape(gate) + r"(_\d+)?", inst_name) and inst.getMaster().getName() == base.cells[gate][0]:
            for leaf in leaf_nets(inst.findITerm(output_pin(inst.getMaster().getName())).getNet()):
                sinks = sum(1 for iterm in leaf.getITerms() if iterm.isInputSignal())
                # A leaf takes new registers up to the fanout limit: one slot each.
                leaves += [(leaf, pin_point(leaf.getFirstOutput()))] * max(0, max_fanout - sinks)
    if len(leaves) < len(registers):
        raise RuntimeError(f"{gate} has {len(leaves)} free sinks on its leaves for {len(registers)} new registers")
    best = None
    for choice in itertools.permutations(range(len(leaves)), len(registers)):
        distance = sum(abs(where[insts[name].getId()][0] - leaves[index][1][0])
                       + abs(where[insts[name].getId()][1] - leaves[index][1][1]) for name, index in zip(registers, choice))
        if best is None or distance < best[0]:
            best = (distance, choice)
    for name, index in zip(registers, best[1]):
        leaf, point = leaves[index]
        insts[name].findITerm("CLK").connect(leaf)
        leaf_of[name] = plain(leaf.getName())
        put(insts[name], point)

# RESETS AND SCAN ENABLES
# A net that already has the fanout limit gives way to the nearest net of the
# same tree with room.
def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def net_with_room(net, pin, point):
    def load_count(candidate):
        return sum(1 for iterm in candidate.getITerms() if iterm.isInputSignal())
    if load_count(net) < max_fanout:
        return net
    tree = {}
    for inst in block.getInsts():
        iterm = inst.findITerm(pin) if inst.getMaster().getName() in scan_twin.values() else None
        if iterm is not None and iterm.getNet() is not None:
            candidate = iterm.getNet()
            if candidate.getId() in tree or load_count(candidate) >= max_fanout or spare_driven(candidate):
                continue
            if pin != "RESET_B" or numpy.array_equal(patch.simulation.value(plain(candidate.getName())),
                                                     patch.simulation.value(plain(net.getName()))):
                tree[candidate.getId()] = candidate
    if not tree:
        raise RuntimeError(f"no net like {net.getName()} has room for another {pin}")
    driven = [candidate for candidate in tree.values() if candidate.getFirstOutput() is not None]
    return min(driven, key=lambda candidate: distance(pin_point(candidate.getFirstOutput()), point))


for name in new_registers:
    inst = insts[name]
    resets = collections.Counter()
    for iterm in inst.findITerm("CLK").getNet().getITerms():
        other = iterm.getInst()
        if other.getId() != inst.getId() and not spare(other) and other.findITerm("RESET_B") is not None \
                and other.findITerm("RESET_B").getNet():
            resets[other.findITerm("RESET_B").getNet().getName()] += 1
    if not resets:
        raise RuntimeError(f"no register on the leaf of {name} to take a reset from")
    reset = net_with_room(block.findNet(resets.most_common(1)[0][0]), "RESET_B", centre(inst))
    inst.findITerm("RESET_B").connect(reset)
log("new registers: " + ", ".join(f"{name} on {leaf_of[name]}" for name in new_registers))

# SCAN CHAINS
def successor(net, seen):
    """The next SCD pin, or the output port, that a scan net reaches through buffers."""
    stack = [net]
    while stack:
        current = stack.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                return bterm
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SCD":
                return iterm
            master = iterm.getInst().getMaster().getName()
            if master in identity:
                output = iterm.getInst().findITerm(output_pin(master)).getNet()
                if output is not None:
                    stack.append(output)
    return None


def walk_chain(index):
    flops = []
    net = bterms[f"scan_in[{index}]"].getNet()
    while True:
        found = successor(net, set())
        if found is None:
            raise RuntimeError(f"chain {index} ends without reaching its scan_out port")
        if isinstance(found, odb.dbBTerm):
            if plain(found.getName()) != f"scan_out[{index}]":
                raise RuntimeError(f"chain {index} reaches {found.getName()}")
            return flops
        flops.append(found.getInst())
        net = found.getInst().findITerm("Q").getNet()


chain_report = os.path.join(base_dir, "reports", "scan_chains.txt")
chain_rows = [line.split() for line in open(chain_report) if re.match(r"\d+\s", line)]
chain_clock = {int(row[0]): row[1] for row in chain_rows}
chain_bands = {int(row[0]): int(row[3]) for row in chain_rows}
chain_moved = {int(row[0]): int(row[5]) for row in chain_rows}
chains = {index: walk_chain(index) for index in chain_clock}
for index, row in enumerate(chain_rows):
    if len(chains[index]) != int(row[2]):
        raise RuntimeError(f"chain {index} has {len(chains[index])} flops, the base report {row[2]}")
register_clock = {}
for name in new_registers:
    leaf = insts[name].findITerm("CLK").getNet()
    mates = {iterm.getInst().getId() for iterm in leaf.getITerms() if iterm.isInputSignal()} - {insts[name].getId()}
    register_clock[name] = next(chain_clock[index] for index, flops in chains.items()
                                if mates & {flop.getId() for flop in flops})


# SRAM PIN REGISTERS
# The new registers have live resets, so none may go directly ahead of a
# register that reaches an SRAM input through logic, or of one in such a
# register's data fan-in (scripts/check_sram_pins.tcl). The registers are found
# as the stitcher finds them, without stopping at constant pins.
sram_inputs = re.compile(r"(A_MEN|A_WEN|A_REN|A_ADDR\[\d+\]|A_DIN\[\d+\]|A_BM\[\d+\])$")


def fanin_registers(start, visited):
    found = {}
    stack = [start]
    while stack:
        net = stack.pop().getNet()
        if net is None or net.getId() in visited:
            continue
        visited.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.getName() in liberty and liberty[master.getName()]["ff"]:
                found[inst.getId()] = inst
            elif not master.isBlock() and inst.findITerm("CLK") is None:
                stack.extend(pin for pin in inst.getITerms() if pin.isInputSignal())
    return found


pin_registers = {}
visited = set()
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and sram_inputs.match(iterm.getMTerm().getName()):
                pin_registers.update(fanin_registers(iterm, visited))
feed_registers = {}
visited = set()
for inst in pin_registers.values():
    feed_registers.update(fanin_registers(inst.findITerm("D"), visited))
guarded = set(pin_registers) | set(feed_registers)
if not pin_registers:
    raise RuntimeError("no register drives an SRAM pin")
for name in new_registers:
    if insts[name].getId() in guarded:
        raise RuntimeError(f"{name} has a live reset and feeds an SRAM pin")
log(f"{len(pin_registers)} registers drive SRAM pins, {len(feed_registers)} feed them")


def stage_pair(first, second):
    return re.search(r"u_sync_\w+\.stage1_reg$", plain(first.getName())) is not None and \
        plain(second.getName()) == re.sub(r"stage1_reg$", "stage2_reg", plain(first.getName()))


def splice(index, position, inst):
    """Puts inst between the flops at position - 1 and position."""
    flops = chains[index]
    target = flops[position].findITerm("SCD")
    scan_net = target.getNet()
    inst.findITerm("SCD").connect(scan_net)
    target.disconnect()
    target.connect(inst.findITerm("Q").getNet())
    inst.findITerm("SCE").connect(net_with_room(flops[position].findITerm("SCE").getNet(), "SCE", centre(inst)))
    flops.insert(position, inst)


def insertion(name, index):
    """The cheapest place for a register in a chain, as (added wire, position),
    or None if the chain has no place for it."""
    here = centre(insts[name])
    flops = chains[index]
    points = [centre(flop) for flop in flops]
    best = None
    for position in range(1, len(flops)):
        if stage_pair(flops[position - 1], flops[position]):
            continue
        if flops[position].getId() in guarded or spare(flops[position - 1]) or spare(flops[position]):
            continue
        added = distance(points[position - 1], here) + distance(here, points[position]) \
            - distance(points[position - 1], points[position])
        if best is None or added < best[0]:
            best = (added, position)
    return best


# The chains of a clock stay within one flop of each other, so each chain
# has flops it must take and at most one more that it may. The registers are
# matched to these places with the least added wire, which puts some on far
# chains, never between a synchronizer's stages, never directly ahead of an
# SRAM pin register or its fan-in, and never beside a spare flop.
splices = {}
for clock in sorted(set(register_clock.values())):
    registers = [name for name in new_registers if register_clock[name] == clock]
    indices = [index for index in chains if chain_clock[index] == clock]
    total = sum(len(chains[index]) for index in indices) + len(registers)
    low = total // len(indices)
    places = []
    for index in indices:
        if len(chains[index]) > low + (1 if total % len(indices) else 0):
            raise RuntimeError(f"chain {index} is already longer than a balanced chain")
        places += [(index, True)] * max(0, low - len(chains[index]))
        places += [(index, False)] * (low + 1 - max(low, len(chains[index])) if total % len(indices) else 0)
    required = [place for place in places if place[1]]
    optional = [place for place in places if not place[1]]
    cost = {}
    for name in registers:
        for index in indices:
            place = insertion(name, index)
            cost[(name, index)] = place[0] if place else float("inf")
    best = None
    for chosen in itertools.combinations(range(len(optional)), len(registers) - len(required)):
        slots = [place[0] for place in required] + [optional[choice][0] for choice in chosen]
        for order in itertools.permutations(registers):
            added = sum(cost[(name, index)] for name, index in zip(order, slots))
            if best is None or added < best[0]:
                best = (added, list(zip(order, slots)))
    if best is None or best[0] == float("inf"):
        raise RuntimeError(f"the {clock} chains have no place left for {' '.join(registers)}")
    for name, index in sorted(best[1], key=lambda pair: cost[pair]):
        place = insertion(name, index)
        if place is None:
            raise RuntimeError(f"chain {index} has no place left for {name}")
        added, position = place
        splice(index, position, insts[name])
        splices[name] = (index, plain(chains[index][position - 1].getName()),
                         plain(chains[index][position + 1].getName()), added / units)
log("scan: " + ", ".join(f"{name} on chain {index} between {before} and {after} (+{added:.0f} um)"
                         for name, (index, before, after, added) in splices.items()))

# LEGALIZATION
# Base cells of their own size are locked, so only new and resized cells move.
logic = [inst for inst in new_cells if plain(inst.getName()) not in new_registers]
where = place_by_loads(logic)
for inst in logic:
    put(inst, where[inst.getId()])


def legalize():
    held = []
    for inst in block.getInsts():
        name = plain(inst.getName())
        if name in start_cells and inst.getMaster().getName() == start_cells[name][0] \
                and inst.getPlacementStatus() == "PLACED":
            held.append((inst, inst.getPlacementStatus()))
            inst.setPlacementStatus("LOCKED")
    tcl("detailed_placement")
    for inst, status in held:
        inst.setPlacementStatus(status)
    check_spares("legalization and the edits before it")


legalize()

# FUNCTION CHECK
check = read_database_netlist(block)
differing = compare(Simulation(check, Stimulus(2)), Simulation(synthesized, Stimulus(2)))
if differing:
    raise RuntimeError(f"{len(differing)} compare points differ after the edits, for example {list(differing)[:5]}")
log(f"function: {len(patch.synthesized_simulation.points)} compare points equal on {64 * words} new patterns")

# CONSTRAINTS
# The SDC names the new registers, so it is read only now. The corners get
# sign-off's factors on capacitance, as at global routing.
tcl("set ::clock_tree_built 1")
tcl("read_constraints")
tcl("source $platform_dir/setRC.tcl")
tcl("set_dont_use $dont_use")
tcl("set_false_path -hold -from [get_ports scan_en]")
corner_rc = []
for line in open(os.path.join(tcl("set platform_dir"), "setRC.tcl")):
    if re.match(r"set_(layer|wire)_rc\s", line):
        for corner, factor in (("slow", 1.12), ("fast", 0.88)):
            arguments = line.split() + ["-corner", corner]
            if "-capacitance" in arguments:
                index = arguments.index("-capacitance") + 1
                arguments[index] = str(float(arguments[index]) * factor)
            corner_rc.append(" ".join(arguments))
for command in corner_rc:
    tcl(command)

# PARASITICS
# Every net that the edits left as it was gets its extracted values back from
# the base's SPEF files, and so does each clock leaf that gained a register,
# whose new pin then has no wire. Every other net gets a placement estimate.
# Estimated clock leaves would skew against the extracted tree by over half
# a nanosecond. The estimate is made in a session of its own, from a copy,
# because estimating here would make the repairs estimate every net again,
# the clock tree's too, in place of its extracted values.
def connections():
    return {plain(net.getName()): sorted((plain(iterm.getInst().getName()), iterm.getMTerm().getName())
                                         for iterm in net.getITerms()) for net in block.getNets()}


def placements():
    return {plain(inst.getName()): (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient())
            for inst in block.getInsts()}


def changed_nets(reference):
    return {name for name, pins in connections().items() if reference.get(name) != pins}


def moved_cells(reference):
    moved = []
    resized = []
    for name, (master, x, y, orient) in placements().items():
        if name not in reference or fill.match(master):
            continue
        if master != reference[name][0]:
            resized.append(name)
        if (x, y, orient) != tuple(reference[name][1:4]):
            moved.append(name)
    return moved, resized


def copy_spef_nets(source_file, target, wanted, whole):
    """Copies the D_NET sections of the wanted nets, and the header and name
    map too if whole, with every resistance in ohms."""
    names = {}
    in_map = False
    outside = whole
    copying = outside
    ohms = 1.0
    section = None
    for line in open(source_file):
        if line.startswith("*R_UNIT"):
            ohms = float(line.split()[1]) * {"OHM": 1.0, "KOHM": 1e3}[line.split()[2]]
            line = "*R_UNIT 1 OHM\n"
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and line[1:2].isdigit():
            key, name = line.split()[:2]
            names[key] = name
        elif line.startswith("*"):
            in_map = False
        if line.startswith("*"):
            section = line.split()[0]
        if line.startswith("*D_NET"):
            copying = wanted(plain(names.get(line.split()[1], line.split()[1])))
        if copying:
            if section == "*RES" and line[:1].isdigit():
                fields = line.split()
                line = " ".join(fields[:3] + [f"{float(fields[3]) * ohms:.6g}"]) + "\n"
            target.write(line)
        if line.startswith("*END"):
            copying = outside


def read_parasitics(edited):
    """Reads, for each corner, the base's extracted nets and the estimate of the edited ones as one SPEF file."""
    copy_file = os.path.join(build_dir, "eco_estimate.odb")
    script = os.path.join(build_dir, "eco_estimate.tcl")
    tcl(f"write_db {copy_file}")
    with open(script, "w") as channel:
        channel.write(f"source {root_dir}/flow/settings.tcl\nsource $flow_dir/common.tcl\n")
        channel.write(f"read_libraries\nread_db {copy_file}\nsource $platform_dir/setRC.tcl\n")
        channel.write("\n".join(corner_rc) + "\n")
        channel.write(f"estimate_parasitics -placement -spef_file {build_dir}/eco_estimate.spef\n")
    subprocess.run(["openroad", "-exit", "-no_init", "-threads", tcl("set threads"), script], check=True)
    present = {plain(net.getName()) for net in block.getNets() if net.getITerms() or net.getBTerms()}
    for corner in tcl("set corners").split():
        merged = os.path.join(build_dir, f"eco_merged_{corner}.spef")
        estimate = os.path.join(build_dir, f"eco_estimate_{corner}.spef")
        with open(merged, "w") as target:
            copy_spef_nets(os.path.join(base_dir, f"final_{corner}.spef"), target,
                           lambda name: name in present and name not in edited, True)
            copy_spef_nets(estimate, target, lambda name: name in edited, False)
        tcl(f"read_spef -corner {corner} {merged}")
        os.remove(merged)
        os.remove(estimate)
    os.remove(copy_file)
    os.remove(script)


fill = re.compile(r"sg13g2_fill_\d+$")
read_parasitics(changed_nets(start_connections)
                - {plain(net.getName()) for net in block.getNets() if net.getSigType() == "CLOCK"})

# SLACK
tcl("""
proc eco_slack_table { file } {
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
""")


def slack_table(file):
    tcl(f"eco_slack_table {file}")
    rows = [line.split() for line in open(file).read().splitlines()[1:]]
    print(open(file).read(), flush=True)
    return {check: min(float(row[3]) for row in rows if row[2] == check) for check in ("setup", "hold")}


slack = slack_table(os.path.join(report_dir, "eco_edits.slack.rpt"))
log(f"after the edits: setup {slack['setup']:.3f} ns, hold {slack['hold']:.3f} ns")

# ROUTING
# A pin without an access point (DRT-1231) can stop the router on a net that
# was not touched. That net loses its wires too, and the route runs again.
route_args = f"-output_drc {report_dir}/eco_route.drc.rpt -drc_report_iter_step 5 -verbose 1"
rerouted = set()


def detailed_route():
    for attempt in range(6):
        tcl("utl::teeStringBegin")
        failed = tcl(f"catch {{ detailed_route {route_args} }} route_message")
        text = tcl("utl::teeStringEnd") + tcl("set route_message")
        if failed == "0":
            return text
        pins = re.findall(r"DRT-1231\]? Pin (\S+) does not have access point", text)
        if not pins:
            raise RuntimeError(f"detailed_route failed: {tcl('set route_message')}")
        for pin in pins:
            inst_name, pin_name = pin.rsplit("/", 1)
            net = block.findInst(inst_name).findITerm(pin_name).getNet()
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            rerouted.add(plain(net.getName()))
            log(f"DRT-1231 on {pin}: {net.getName()} loses its wires too")
    raise RuntimeError("detailed_route kept stopping with DRT-1231")


def route(reference_connections, reference_placements):
    moved, resized = moved_cells(reference_placements)
    nets_now = changed_nets(reference_connections)
    for name in set(moved) | set(resized):
        nets_now.update(plain(iterm.getNet().getName()) for iterm in block.findInst(escaped(name)).getITerms()
                        if iterm.getNet() is not None and iterm.getNet().getSigType() in ("SIGNAL", "CLOCK"))
    # The wide nets of the trunk, the H-tree and the taps (clock.tcl) are
    # routed again whole in every round: the detailed router, started on the
    # routed base, left them open in R014 when it kept their wires.
    wide = re.compile(tcl("set clock_wide_nets"))
    nets_now.update(plain(net.getName()) for net in block.getNets() if wide.search(net.getName()))
    destroyed = 0
    for name in sorted(nets_now):
        net = block.findNet(escaped(name))
        if net is not None and net.getSigType() in ("SIGNAL", "CLOCK") and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
            destroyed += 1
    rerouted.update(nets_now)
    log(f"{len(nets_now)} nets to route, {destroyed} of them had wires")
    tcl("global_route -end_incremental")
    text = detailed_route()

    # Antennas
    first = int(tcl("check_antennas"))
    rounds = 0
    while int(tcl("check_antennas")) > 0 and rounds < 3:
        tcl("repair_antennas sg13g2_antennanp -ratio_margin 20")
        tcl("global_connect")
        text = detailed_route()
        rounds += 1
    remaining = int(tcl(f"check_antennas -report_file {report_dir}/eco_route.antenna.rpt"))
    violations = -1
    for line in text.splitlines():
        found = re.search(r"Number of violations = (\d+)", line)
        if found:
            violations = int(found.group(1))
    kinds = collections.Counter()
    if os.path.exists(f"{report_dir}/eco_route.drc.rpt"):
        for line in open(f"{report_dir}/eco_route.drc.rpt"):
            found = re.match(r"violation type: (.*)$", line)
            if found:
                kinds[found.group(1).strip()] += 1
    with open(f"{report_dir}/eco_route.violations.rpt", "w") as channel:
        channel.write(f"router violations: {violations}\n")
        for kind, count in sorted(kinds.items()):
            channel.write(f"  {kind:40s} {count:6d}\n")
        channel.write(f"antenna nets: {first} after the first route, {remaining} after {rounds} rounds of repair\n")
    print(open(f"{report_dir}/eco_route.violations.rpt").read(), flush=True)

    # Fill
    tcl("filler_placement $fill_cells")
    tcl("check_placement -verbose")
    tcl("global_connect")
    return violations, remaining


# EXTRACTED CHECK
# Extraction drops the router's patches from the database, so a routed round
# is timed in a session of its own, from a copy, as the final stage times it.
def extracted_slack(round_index):
    copy_file = os.path.join(build_dir, "eco_round.odb")
    script = os.path.join(build_dir, "eco_round.tcl")
    tcl(f"write_db {copy_file}")
    with open(script, "w") as channel:
        channel.write(f"""source {root_dir}/flow/settings.tcl
source $flow_dir/common.tcl
set ::clock_tree_built 1
open_checkpoint {copy_file}
set_false_path -hold -from [get_ports scan_en]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
foreach {{corner factor}} {{slow 1.12 fast 0.88}} {{
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef {build_dir}/eco_round_$corner.spef
  read_spef -corner $corner {build_dir}/eco_round_$corner.spef
}}
{tcl("info body eco_slack_table").replace("$file", f"{report_dir}/eco_round{round_index}.slack.rpt")}
report_to_file {report_dir}/eco_round{round_index}.drv.rpt report_check_types -max_slew -max_capacitance \
  -max_fanout -violators
report_to_file {report_dir}/eco_round{round_index}.timing.rpt foreach {{corner side}} {{slow max fast min}} {{
  report_checks -scenes $corner -path_delay $side -format full_clock_expanded -fields {{capacitance slew fanout}}
}}
""")
    subprocess.run(["openroad", "-exit", "-no_init", "-threads", tcl("set threads"), script], check=True)
    rows = [line.split() for line in open(f"{report_dir}/eco_round{round_index}.slack.rpt").read().splitlines()[1:]]
    for name in (copy_file, script):
        os.remove(name)
    result = {check: min(float(row[3]) for row in rows if row[2] == check) for check in ("setup", "hold")}
    result["drv"] = len(violators(f"{report_dir}/eco_round{round_index}.drv.rpt") - base_violators)
    return result


# Sign-off counts antenna diodes as capacitance and not as fanout, and so do
# these checks: a fanout miss whose net is within the limit without its diodes
# is not counted.
def fanout_without_diodes(pin):
    name, terminal = pin.rsplit("/", 1)
    inst = block.findInst(escaped(plain(name)))
    if inst is None or inst.findITerm(terminal) is None or inst.findITerm(terminal).getNet() is None:
        return None
    return sum(1 for iterm in inst.findITerm(terminal).getNet().getITerms()
               if iterm.isInputSignal() and iterm.getInst().getMaster().getName() != "sg13g2_antennanp")


def violators(file):
    found = set()
    section = None
    for line in open(file):
        if line.startswith("max "):
            section = line.strip()
        if line.rstrip().endswith("(VIOLATED)"):
            fields = line.split()
            if section == "max fanout":
                fanout = fanout_without_diodes(fields[0])
                if fanout is not None and fanout <= float(fields[1]):
                    continue
            found.add(fields[0])
    return found


# The base's own electrical violators, fanout that counts antenna diodes, are
# left as they were.
base_violators = violators(os.path.join(base_dir, "reports", "final.drv.rpt"))


# REPAIR AND ROUTE ROUNDS
# The first round repairs on the parasitics above. While the extracted check
# of a round finds a miss or a new electrical violation, the next round
# repairs on that extraction, up to three rounds. The nets that the edits
# left alone stay as they were, and so does every net on a spare cell's pins,
# since buffering a scan enable would move a spare's pin. Nets that the base
# marks dont_touch keep the mark. Registers keep their size, because the clock
# tree is frozen, and they are barred by dont_use rather than dont_touch,
# which would stop the buffering of their own data nets. Other base cells may
# be moved or resized within the allowance, counted against the base.
allowance = 200
flop_masters = sorted(name for name, cell in liberty.items() if cell["ff"])
setup_margin = {1: 0.1, 2: 0.05, 3: 0.05}
hold_margin = {1: 0.0, 2: 0.02, 3: 0.02}
tcl("set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}")
start_placements = {name: entry[:4] for name, entry in start_cells.items()}
reference_connections, reference_placements = start_connections, start_placements
for round_index in (1, 2, 3):
    if round_index > 1:
        reference_connections, reference_placements = connections(), placements()
        for corner in tcl("set corners").split():
            tcl(f"read_spef -corner {corner} {build_dir}/eco_round_{corner}.spef")
        tcl("remove_fillers")
        tcl("global_route -start_incremental")
    kept = []
    tcl(f"set_dont_use {{{' '.join(flop_masters)}}}")
    for net in block.getNets():
        if net.isDoNotTouch():
            continue
        if plain(net.getName()) in spare_nets or start_connections.get(plain(net.getName())) == sorted(
                (plain(iterm.getInst().getName()), iterm.getMTerm().getName()) for iterm in net.getITerms()):
            net.setDoNotTouch(True)
            kept.append(net)
    if round_index == 1 or slack["drv"]:
        tcl("repair_design")
    # Pin swaps are left out: OpenROAD's swap disconnects an input from its net
    # without looking at dont_touch, and stops with ODB-0372 on a kept net.
    tcl(f"repair_timing -setup -skip_pin_swap -setup_margin {setup_margin[round_index]}")
    tcl(f"repair_timing -hold -hold_margin {hold_margin[round_index]}")
    for net in kept:
        net.setDoNotTouch(False)
    tcl(f"unset_dont_use {{{' '.join(flop_masters)}}}")
    tcl("set_dont_use $dont_use")
    legalize()
    moved, resized = moved_cells(start_placements)
    log(f"round {round_index}: base cells moved {len(moved)}, resized {len(resized)}")
    if len(set(moved) | set(resized)) > allowance:
        raise RuntimeError(f"{len(set(moved) | set(resized))} base cells moved or resized, more than {allowance}")
    violations, antenna_nets = route(reference_connections, reference_placements)
    slack = extracted_slack(round_index)
    log(f"round {round_index} extracted: setup {slack['setup']:.3f} ns, hold {slack['hold']:.3f} ns, "
        f"{slack['drv']} electrical violations")
    if slack["setup"] >= 0 and slack["hold"] >= 0 and not slack["drv"]:
        break
for corner in tcl("set corners").split():
    os.remove(f"{build_dir}/eco_round_{corner}.spef")
if slack["setup"] < 0 or slack["hold"] < 0 or slack["drv"]:
    raise RuntimeError(f"after {round_index} rounds setup is {slack['setup']:.3f} ns, hold {slack['hold']:.3f} ns, with "
                       f"{slack['drv']} new electrical violations: see eco_round{round_index}.timing.rpt and .drv.rpt")

# STRICT ANTENNA ROUNDS
# OpenROAD's check takes each pin's gate area from the LEF, which for some
# pins is well over the drawn gate (sg13g2_mux2_1 S: 0.4069 um2 against 0.16
# drawn), so its repair can pass a net that the drawn layout breaks. The routed
# database is therefore streamed to a scratch GDS and judged by the project's
# strict deck (scripts/antenna_strict.sh). The cell under each marked gate gets
# a diode beside it on each of its input nets, the placement is legalized,
# those nets are routed again and the round is timed from its extraction. A
# marker left after two rounds stops the stage.
def strict_markers(index):
    stem = os.path.join(build_dir, f"eco_antenna{index}")
    tcl(f"write_def {stem}.def")
    subprocess.run(["klayout", "-zz", "-r", os.path.join(root_dir, "flow", "gds.py"),
                    "-rd", f"def_file={stem}.def", "-rd", f"out={stem}.gds"], check=True)
    result = subprocess.run([os.path.join(root_dir, "scripts", "antenna_strict.sh"), f"{stem}.gds", stem],
                            capture_output=True, text=True)
    print(result.stdout, flush=True)
    verdict = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
    if verdict not in ("ANTENNA PASS", "ANTENNA FAIL"):
        raise RuntimeError(f"the strict antenna check did not run: {result.stdout[-400:]} {result.stderr[-400:]}")
    markers = set()
    if verdict == "ANTENNA FAIL":
        import xml.etree.ElementTree as ElementTree
        for item in ElementTree.parse(os.path.join(stem, "antenna.lyrdb")).getroot().find("items"):
            for value in item.iter("value"):
                found = re.match(r"polygon: \((.*)\)", value.text or "")
                if found:
                    points = [tuple(float(number) for number in point.split(",")) for point in found.group(1).split(";")]
                    markers.add((round(sum(x for x, y in points) / len(points), 3),
                                 round(sum(y for x, y in points) / len(points), 3)))
        if not markers:
            raise RuntimeError(f"the strict antenna check failed with no marker polygon in {stem}/antenna.lyrdb")
    for suffix in (".def", ".gds"):
        os.remove(stem + suffix)
    return verdict, markers


# The input nets of a marked gate, each with the point where its diode goes.
# A gate of a logic cell gives every input net of the cell, with the diode at
# the cell's corner. A gate inside an SRAM gives the net of the SRAM input pin
# nearest to it along the pin edge (within 2 um), with the diode at the pin,
# from where legalization moves it out of the macro, as the base's global
# route stage places its SRAM pin diodes. A spare island's tie nets take no
# diode, so a marker on a spare cell can only be mended on its other nets.
def marked_inputs(x, y):
    point_x, point_y = int(round(x * units)), int(round(y * units))
    for inst in block.getInsts():
        box = inst.getBBox()
        master = inst.getMaster()
        if box.xMin() <= point_x <= box.xMax() and box.yMin() <= point_y <= box.yMax() \
                and not master.isBlock() and not fill.match(master.getName()) \
                and master.getName() != "sg13g2_antennanp":
            return inst.getName(), [(iterm.getNet(), (box.xMax(), box.yMin())) for iterm in inst.getITerms()
                                    if iterm.getNet() is not None and iterm.isInputSignal()
                                    and iterm.getNet().getSigType() in ("SIGNAL", "CLOCK")
                                    and not spare_driven(iterm.getNet())]
    for inst in block.getInsts():
        box = inst.getBBox()
        if not inst.getMaster().isBlock() or not (box.xMin() <= point_x <= box.xMax()
                                                  and box.yMin() <= point_y <= box.yMax()):
            continue
        nearest = None
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isInputSignal() or net.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            found, pin_x, pin_y = iterm.getAvgXY()
            if found and abs(pin_x - point_x) <= 2 * units and (nearest is None or abs(pin_x - point_x) < nearest[0]):
                nearest = (abs(pin_x - point_x), net, (pin_x, pin_y), iterm.getMTerm().getName())
        if nearest is None:
            raise RuntimeError(f"no input pin of {inst.getName()} within 2 um of the antenna marker at ({x}, {y})")
        return f"{inst.getName()}/{nearest[3]}", [(nearest[1], nearest[2])]
    raise RuntimeError(f"no logic cell or SRAM under the antenna marker at ({x}, {y})")


diode_master = database.findMaster("sg13g2_antennanp")
strict_diodes = []
for antenna_round in (1, 2, 3):
    verdict, markers = strict_markers(antenna_round)
    log(f"strict antenna check {antenna_round}: {verdict}, {len(markers)} marked gates")
    if verdict == "ANTENNA PASS":
        break
    if antenna_round == 3:
        raise RuntimeError(f"the strict antenna check still marks {len(markers)} gates after two rounds of diodes")
    reference_connections, reference_placements = connections(), placements()
    tcl("remove_fillers")
    tcl("global_route -start_incremental")
    for x, y in sorted(markers):
        gate, inputs = marked_inputs(x, y)
        for net, (diode_x, diode_y) in inputs:
            if any(diode.findITerm("A").getNet() == net for diode in strict_diodes):
                continue
            diode = odb.dbInst_create(block, diode_master, f"eco_antenna_diode_{len(strict_diodes)}")
            diode.setLocation(diode_x, diode_y)
            diode.setPlacementStatus("PLACED")
            diode.findITerm("A").connect(net)
            strict_diodes.append(diode)
            log(f"diode {diode.getName()} on {net.getName()} beside {gate}")
    tcl("global_connect")
    legalize()
    moved, resized = moved_cells(start_placements)
    if len(set(moved) | set(resized)) > allowance:
        raise RuntimeError(f"{len(set(moved) | set(resized))} base cells moved or resized, more than {allowance}")
    violations, antenna_nets = route(reference_connections, reference_placements)
    slack = extracted_slack(f"_antenna{antenna_round}")
    for corner in tcl("set corners").split():
        os.remove(f"{build_dir}/eco_round_{corner}.spef")
    log(f"antenna round {antenna_round} extracted: setup {slack['setup']:.3f} ns, hold {slack['hold']:.3f} ns, "
        f"{slack['drv']} electrical violations")
    if slack["setup"] < 0 or slack["hold"] < 0 or slack["drv"]:
        raise RuntimeError(f"the diodes of antenna round {antenna_round} leave setup {slack['setup']:.3f} ns, "
                           f"hold {slack['hold']:.3f} ns, {slack['drv']} new electrical violations")

# OUTPUTS
check_spares("the stage")
tcl("write_db $build_dir/final.odb")
tcl("write_def $build_dir/final.def")
tcl("write_verilog -remove_cells $fill_cells $build_dir/final.v")

# EXTRACTION
tcl("define_process_corner -ext_model_index 0 X")
tcl("extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules")
for corner, factor in (("slow", 1.12), ("fast", 0.88)):
    tcl(f"adjust_rc -cc_factor {factor} -gndc_factor {factor}")
    tcl(f"write_spef $build_dir/final_{corner}.spef")
    tcl(f"read_spef -corner {corner} $build_dir/final_{corner}.spef")

# TIMING REPORTS
slack = slack_table(f"{report_dir}/final.slack.rpt")
tcl(f"""report_to_file {report_dir}/final.timing.rpt foreach corner $corners {{
  foreach clock $clocks {{
    report_checks -scenes $corner -path_delay max -group_path_count 3 -path_group $clock \\
      -format full_clock_expanded -fields {{capacitance slew fanout}}
    report_checks -scenes $corner -path_delay min -group_path_count 3 -path_group $clock \\
      -format full_clock_expanded -fields {{capacitance slew fanout}}
  }}
}}""")
tcl(f"report_to_file {report_dir}/final.area.rpt report_design_area")
tcl(f"report_to_file {report_dir}/final.drv.rpt report_check_types -max_slew -max_capacitance -max_fanout -violators")

# Paths through the nets driven again
patched_nets = " ".join(escaped(net) for change in patch.changes for net in change[4] if block.findNet(escaped(net)))
patched_slack = {}
for corner, side in (("slow", "max"), ("fast", "min")):
    patched_slack[corner] = float(tcl(f"""
        set ends [find_timing_paths -scenes {corner} -path_delay {side} -through [get_nets {{{patched_nets}}}]]
        expr {{ [llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : 1e30 }}"""))
tcl(f"""report_to_file {report_dir}/eco_patched_paths.rpt foreach {{corner side}} {{slow max fast min}} {{
  report_checks -scenes $corner -path_delay $side -through [get_nets {{{patched_nets}}}] \\
    -format full_clock_expanded -fields {{capacitance slew fanout}}
}}""")

# SCAN CHAIN LIST
chains = {index: walk_chain(index) for index in chain_clock}
with open(f"{report_dir}/scan_chains.txt", "w") as channel:
    channel.write(f"{'chain':<6s} {'clock':<9s} {'flops':>6s} {'bands':>6s} {'wire_um':>9s} {'moved':>6s}  "
                  f"{'first':<40s} last\n")
    for index, flops in chains.items():
        points = [centre(bterms[f"scan_in[{index}]"])] + [centre(flop) for flop in flops] + \
            [centre(bterms[f"scan_out[{index}]"])]
        wire = sum(distance(points[step], points[step + 1]) for step in range(len(points) - 1)) / units
        channel.write(f"{index:<6d} {chain_clock[index]:<9s} {len(flops):6d} {chain_bands[index]:6d} {wire:9.0f} "
                      f"{chain_moved[index]:6d}  {plain(flops[0].getName()):<40s} {plain(flops[-1].getName())}\n")
    channel.write("\n")
    footer = open(chain_report).read().split("\n\n", 1)[1].splitlines()
    channel.write(footer[0] + "\n")
    for index, flops in chains.items():
        for position, flop in enumerate(flops[:-1]):
            if stage_pair(flop, flops[position + 1]):
                channel.write(f"{plain(flop.getName())} is flop {position + 1} of {len(flops)} on chain {index}, "
                              "followed by its second stage.\n")
    for name, (index, before, after, added) in splices.items():
        channel.write(f"{name} was spliced into chain {index} between {before} and {after}, adding {added:.0f} um.\n")

# ECO SUMMARY
final_cells = {plain(inst.getName()): inst for inst in block.getInsts()}
added = sorted(name for name, inst in final_cells.items()
               if name not in start_cells and not fill.match(inst.getMaster().getName()))
removed = sorted(name for name in start_cells if name not in final_cells and not fill.match(start_cells[name][0]))
fill_removed = sum(1 for name in start_cells if name not in final_cells and fill.match(start_cells[name][0]))
fill_added = sum(1 for name, inst in final_cells.items()
                 if name not in start_cells and fill.match(inst.getMaster().getName()))
moved, resized = moved_cells(start_placements)
kinds_added = collections.Counter()
for name in added:
    master = final_cells[name].getMaster().getName()
    kinds_added["registers" if name in new_registers else "antenna diodes" if master == "sg13g2_antennanp"
                else "patch logic" if name in cells_added else "repair buffers and gates"] += 1
with open(f"{report_dir}/eco_cells.txt", "w") as channel:
    for title, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        for name in names:
            channel.write(f"{title} {name}\n")

with open(f"{report_dir}/eco_summary.txt", "w") as channel:
    channel.write("ECO of fce_eco on build/fce/final.odb\n\n")
    channel.write(f"{'cells added':<32s} {len(added):6d}  ("
                  + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds_added.items())) + ")\n")
    channel.write(f"{'cells removed':<32s} {len(removed):6d}  (listed in eco_cells.txt)\n")
    channel.write(f"{'base cells moved':<32s} {len(moved):6d}\n")
    channel.write(f"{'base cells resized':<32s} {len(resized):6d}\n")
    channel.write(f"{'moved and resized, of 200':<32s} {len(set(moved) | set(resized)):6d}\n")
    channel.write(f"{'fill cells removed and added':<32s} {fill_removed:6d} {fill_added:6d}\n")
    channel.write(f"{'nets rerouted':<32s} {len(rerouted):6d}\n")
    channel.write(f"{'diodes from the strict deck':<32s} {len(strict_diodes):6d}  ({antenna_round} strict checks)\n")
    channel.write(f"{'router violations':<32s} {violations:6d}\n")
    channel.write(f"{'antenna nets':<32s} {antenna_nets:6d}\n\n")
    channel.write("Functional patch, each step checked by simulation against build/fce_eco/1_synth.v:\n")
    for nets_changed, net, inverted, decision, targets in patch.changes:
        what = f"as {'the complement of ' if inverted else ''}synthesized net {net}" if net else "from the synthesized cone"
        shown = " ".join(nets_changed[:4]) + (f" and {len(nets_changed) - 4} more" if len(nets_changed) > 4 else "")
        channel.write(f"  {shown}: driven {what}, {'' if net is None else 'by '}{decision}\n")
    channel.write(f"\nThe database matches the synthesized netlist at {len(patch.synthesized_simulation.points)} compare "
                  f"points on {64 * words} patterns not used for the patch.\n\nNew registers:\n")
    for name in new_registers:
        index, before, after, extra = splices[name]
        channel.write(f"  {name:<32s} leaf {leaf_of[name]:<22s} chain {index} between {before} and {after}\n")
    channel.write(f"\nWorst slack through the nets the patch drove again (the S4 outputs among them): "
                  f"setup {patched_slack['slow']:.3f} ns at slow, hold {patched_slack['fast']:.3f} ns at fast "
                  f"(eco_patched_paths.rpt).\n")
    channel.write(f"Worst slack of the block: setup {slack['setup']:.3f} ns, hold {slack['hold']:.3f} ns "
                  f"(final.slack.rpt).\n")
print(open(f"{report_dir}/eco_summary.txt").read(), flush=True)

# GDS
subprocess.run(["klayout", "-zz", "-r", os.path.join(root_dir, "flow", "gds.py"),
                "-rd", f"def_file={build_dir}/final.def", "-rd", f"out={build_dir}/final.gds"], check=True)
log("done")
