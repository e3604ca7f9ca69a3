import re
import sys
from pathlib import Path

# The [frozen] except list of signoff/fce_eco.toml is the eight LEAVE_K flops
# and every base cell that the ECO stage removed or moved, from its cell list.
if len(sys.argv) != 3:
    sys.exit("usage: eco_frozen_except.py ECO_CELLS TOML")
cells_file, toml_file = Path(sys.argv[1]), Path(sys.argv[2])

flops = [f"u_regs.{name}[{bit}]_reg" for name in ("leave_k", "frame_leave_k") for bit in range(4)]
changed = []
for number, line in enumerate(cells_file.read_text().splitlines(), 1):
    words = line.split()
    if len(words) != 2 or words[0] not in ("added", "removed", "moved", "resized"):
        sys.exit(f"{cells_file}:{number}: line not understood: {line!r}")
    if words[0] in ("removed", "moved") and words[1] not in changed:
        changed.append(words[1])
if not changed:
    sys.exit(f"{cells_file} lists no removed or moved cell")

begin = "# except list, written by scripts/eco_frozen_except.py from the ECO stage's cell list\n"
end = "# end of except list\n"
text = toml_file.read_text()
if text.count(begin) != 1 or text.count(end) != 1:
    sys.exit(f"{toml_file} has no single except list between the markers")
names = flops + sorted(changed)
body = "except = [\n" + "".join(f'  "{name}",\n' for name in names) + "]\n"
start = text.index(begin) + len(begin)
text = text[:start] + body + text[text.index(end):]
toml_file.write_text(text)
print(f"{toml_file}: {len(flops)} flops and {len(changed)} removed or moved cells excepted")
