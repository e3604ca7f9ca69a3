#!/usr/bin/env python3
"""Print the pins of one die edge in order, with their positions, from a placed DEF."""

import re
import sys

if len(sys.argv) != 3 or sys.argv[2] not in ("north", "south", "west", "east"):
    sys.exit("usage: pin_order.py DEF north|south|west|east")

text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
if not section:
    sys.exit("pin_order: no PINS section")

pins = []
for block in section.group(1).split(";\n"):
    name = re.search(r"^\s*- (\S+)", block)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
    layer = re.search(r"\+ LAYER (\S+)", block)
    if not name or not place or "USE SIGNAL" not in block:
        continue
    x, y = (int(v) for v in place.groups())
    # the pin's centre lies half a pin inside the die, so take the nearest edge
    distance = {"north": die[3] - y, "south": y - die[1], "west": x - die[0], "east": die[2] - x}
    side = min(distance, key=distance.get)
    if side == sys.argv[2]:
        pins.append((x if side in ("north", "south") else y, name.group(1).replace("\\", ""), layer.group(1)))

if not pins:
    sys.exit(f"pin_order: no signal pin on the {sys.argv[2]} edge")
axis = "x" if sys.argv[2] in ("north", "south") else "y"
print(f"{'pin':<16} {axis + ' (um)':>10}  layer")
for position, name, layer in sorted(pins):
    print(f"{name:<16} {position / units:>10.2f}  {layer}")
