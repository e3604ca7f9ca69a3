#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
python=${PYTHON_EXE:-python3}
mode=${1:-rtl}
work=${RESET_SIM_DIR:-$root/build/checks/reset_sim/$mode}
mkdir -p "$work"

# DESIGN SOURCES
case $mode in
  rtl)
    rtl_dir=$(cd "${2:-$root/rtl}" && pwd)
    mapfile -t design < <("$python" -c '
import json, os, sys
for path in json.load(open(sys.argv[1]))["files"]:
    print(os.path.join(sys.argv[2], os.path.basename(path)))
' "$root/designs/fce.json" "$rtl_dir")
    ;;
  netlist)
    design=("$(realpath "${2:-$root/build/fce/1_synth.v}")")
    ;;
  *)
    echo "usage: reset_sim.sh rtl [rtl_dir] | netlist [netlist.v]" >&2
    exit 2
    ;;
esac
for file in "${design[@]}"; do
  [[ -r $file ]] || { echo "reset_sim: cannot read $file" >&2; exit 2; }
done

# ICARUS WORKAROUND
# Icarus 13 cannot elaborate a bit-select of a packed array element indexed by a loop variable.
# The modules that use one are taken through Yosys's front end and simulated from its RTL-level
# output, with no optimisation, so their registers still start unknown.
if [[ $mode == rtl ]]; then
  yosys -q -l "$work/translate.log" -p "
    read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_slang --top fce_lane --top fce_moments ${design[*]}
    proc
    select fce_lane fce_moments
    write_verilog -selected -noattr $work/translated.v" > /dev/null
  kept=()
  for file in "${design[@]}"; do
    case $(basename "$file") in
      fce_lane.sv | fce_moments.sv) ;;
      *) kept+=("$file") ;;
    esac
  done
  design=("${kept[@]}" "$work/translated.v")
  echo "reset_sim: fce_lane and fce_moments taken from Yosys's elaboration"
fi

# CELL MODELS
# Icarus rejects ifnone on edge paths, so the cells in use are copied from the kit without
# their specify blocks, and the delayed nets of the timing checks are tied to their pins.
# Register outputs get 0.1 ns of delay. With none, a flop behind a gated or buffered clock
# sees its edge several delta cycles late and can take the new value of its source.
cells=$(grep -ohE '\bsg13g2_[a-z0-9_]+' "${design[@]}" | sort -u || true)
"$python" - "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$work/cells.v" $cells <<'EOF'
import re
import sys

kit, out, names = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(kit).read()
models = {m.group(1): m.group(0) for m in re.finditer(r"^module\s+(\w+).*?^endmodule\b", text, re.S | re.M)}
with open(out, "w") as handle:
    handle.write("`timescale 1ns/10ps\n")
    for name in names:
        if name not in models:
            continue
        body = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", models[name], flags=re.S | re.M)
        body = re.sub(r"\bbuf \((Q|Q_N), ", r"buf #0.1 (\1, ", body)
        ties = "".join(f"  assign delayed_{pin} = {pin};\n" for pin in sorted(set(re.findall(r"\bdelayed_(\w+)", body))))
        handle.write(body[: -len("endmodule")] + ties + "endmodule\n\n")
EOF

# BUILD
sram=$kit/sg13g2_sram/verilog
start=$SECONDS
iverilog -g2012 -DFUNCTIONAL -s fce_reset_tb -o "$work/reset_tb.vvp" \
  "$root/tb/fce_reset_tb.v" "${design[@]}" "$work/cells.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; echo "reset_sim: compile failed"; exit 1; }
echo "compiled in $((SECONDS - start)) s"

# RUN
start=$SECONDS
status=0
timeout "${RESET_SIM_TIMEOUT:-3600}" vvp -n "$work/reset_tb.vvp" > "$work/sim.log" 2>&1 || status=$?
echo "simulated in $((SECONDS - start)) s"
grep -E "RESET|STATUS|edges checked" "$work/sim.log" || true

if [[ $status -ne 0 ]]; then
  echo "reset_sim: vvp ended with status $status, see $work/sim.log"
  exit 1
fi
if ! grep -qx "RESET PASS" "$work/sim.log" || grep -q "RESET FAIL\|ERROR" "$work/sim.log"; then
  echo "reset_sim: $mode failed, see $work/sim.log"
  exit 1
fi
echo "reset_sim: $mode passed"
