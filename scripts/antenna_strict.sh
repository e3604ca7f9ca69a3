#!/usr/bin/env bash
set -euo pipefail

gds=${1:-}
work=${2:-build/checks/antenna}
topcell=${3:-fce}
threads=${NUM_THREADS:-4}
python=${PYTHON_EXE:-python3}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

if [[ -z $gds ]]; then
  echo "usage: antenna_strict.sh GDS [WORK_DIR] [TOP_CELL]" >&2
  exit 2
fi
for file in "$gds" "$decks/antenna.drc"; do
  [[ -r $file ]] || { echo "antenna_strict: cannot read $file" >&2; exit 1; }
done
mkdir -p "$work"
gds=$(realpath "$gds")
work=$(realpath "$work")

# STRICT DECK
# The kit's deck passes a gate whose net reaches a diode only through a higher
# metal, and a net with any diode. Here every net is judged without its
# diodes, except that a net with a diode of over 0.16 um2 gets a ratio of 0.
# The deck is rewritten from the installed kit, and each edit must apply.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$work/strict.drc"
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$decks'"; do
  if ! grep -qF "$pattern" "$work/strict.drc"; then
    echo "antenna_strict: the kit's antenna.drc has changed, the edit for \"$pattern\" did not apply"
    exit 1
  fi
done

# RUN
rm -f "$work/antenna.lyrdb"
(cd "$work" && klayout -b -r strict.drc -rd input="$gds" -rd topcell="$topcell" -rd threads="$threads" -rd report="$work/antenna.lyrdb") \
  > "$work/antenna.log" 2>&1 || { tail -20 "$work/antenna.log"; echo "antenna_strict: klayout failed"; exit 1; }

# VERDICT
"$python" - "$work/antenna.lyrdb" <<'PYTHON'
import collections
import sys
import xml.etree.ElementTree as ElementTree

path = sys.argv[1]
try:
    root = ElementTree.parse(path).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"antenna_strict: cannot read {path}: {error}")
    sys.exit(1)
categories = [category.findtext("name") for category in root.iter("category")]
if "Ant.b_Metal1" not in categories:
    print(f"antenna_strict: {path} holds no antenna rule")
    sys.exit(1)
items = root.find("items")
counts = collections.Counter(item.findtext("category").strip("'") for item in ([] if items is None else items))
for rule, count in sorted(counts.items()):
    print(f"{rule}: {count} markers")
print(f"antenna_strict: {len(categories)} rules, {sum(counts.values())} markers")
if counts:
    print("ANTENNA FAIL")
    sys.exit(1)
print("ANTENNA PASS")
PYTHON
