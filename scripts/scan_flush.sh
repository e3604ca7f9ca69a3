#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
python=${PYTHON_EXE:-python3}
input=${1:-}
report=${2:-$root/build/fce/reports/scan_chains.txt}
work=${SCAN_FLUSH_DIR:-$root/build/scan/flush}

if [[ -z $input ]]; then
  echo "usage: scan_flush.sh NETLIST.v|DATABASE.odb [CHAIN_REPORT]" >&2
  exit 2
fi
for file in "$input" "$report"; do
  [[ -r $file ]] || { echo "scan_flush: cannot read $file" >&2; exit 1; }
done
mkdir -p "$work"

# NETLIST
case $input in
  *.odb)
    netlist=$work/$(basename "$input" .odb).v
    printf 'read_db %s\nwrite_verilog %s\n' "$(realpath "$input")" "$netlist" > "$work/write_netlist.tcl"
    openroad -exit -no_init -threads 4 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
      || { cat "$work/write_netlist.log"; echo "scan_flush: cannot write a netlist from $input"; exit 1; }
    ;;
  *)
    netlist=$(realpath "$input")
    ;;
esac
if ! grep -q "sg13g2_sdfrbp" "$netlist"; then
  echo "scan_flush: $netlist holds no scan flop"
  exit 1
fi

# CHAIN LENGTHS
mapfile -t chains < <(awk '$1 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ { print $1, $2, $3 }' "$report")
if [[ ${#chains[@]} -ne 8 ]]; then
  echo "scan_flush: $report lists ${#chains[@]} chains, not 8"
  exit 1
fi
plusargs=()
for chain in "${chains[@]}"; do
  read -r index clock length <<< "$chain"
  plusargs+=("+length$index=$length")
  clock_of[$index]=$clock
done

# CELL MODELS
# The kit's models are copied for the cells in use, without the specify blocks
# that Icarus rejects, and with the timing checks' delayed nets tied to their
# pins. Register outputs get 0.1 ns of delay. Without it a flop behind a clock
# gate or buffer, whose edge comes a few delta cycles late, would load the bit
# that its neighbour on the chain has just taken.
cells=$(grep -ohE '\bsg13g2_[a-z0-9_]+' "$netlist" | sort -u || true)
"$python" - "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$work/cells.v" $cells <<'EOF'
import re
import sys

kit, out, names = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(kit).read()
models = {m.group(1): m.group(0) for m in re.finditer(r"^module\s+(\w+).*?^endmodule\b", text, re.S | re.M)}
missing = [name for name in names if name not in models]
if missing:
    sys.exit("scan_flush: no kit model for " + " ".join(missing))
with open(out, "w") as handle:
    handle.write("`timescale 1ns/10ps\n")
    for name in names:
        body = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", models[name], flags=re.S | re.M)
        body = re.sub(r"\bbuf \((Q|Q_N), ", r"buf #0.1 (\1, ", body)
        ties = "".join(f"  assign delayed_{pin} = {pin};\n" for pin in sorted(set(re.findall(r"\bdelayed_(\w+)", body))))
        handle.write(body[: -len("endmodule")] + ties + "endmodule\n\n")
EOF

# BUILD
sram=$kit/sg13g2_sram/verilog
start=$SECONDS
iverilog -g2012 -DFUNCTIONAL -s fce_scan_tb -o "$work/scan_tb.vvp" \
  "$root/tb/fce_scan_tb.sv" "$netlist" "$work/cells.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; echo "scan_flush: compile failed"; exit 1; }
echo "compiled in $((SECONDS - start)) s"

# RUN
start=$SECONDS
status=0
timeout "${SCAN_FLUSH_TIMEOUT:-3600}" vvp -n "$work/scan_tb.vvp" "${plusargs[@]}" > "$work/sim.log" 2>&1 || status=$?
echo "simulated in $((SECONDS - start)) s"

# RESULT
passed=0
while read -r _ _ index rest; do
  index=${index%:}
  echo "chain $index (${clock_of[$index]:-unknown}): $rest"
  [[ $rest == *", pass" ]] && passed=$((passed + 1))
done < <(grep "^FLUSH chain " "$work/sim.log")

if [[ $status -ne 0 ]]; then
  echo "scan_flush: vvp ended with status $status, see $work/sim.log"
  exit 1
fi
if [[ $passed -ne 8 ]] || ! grep -qx "FLUSH PASS" "$work/sim.log"; then
  echo "scan_flush: $passed of 8 chains flushed, see $work/sim.log"
  exit 1
fi
echo "scan_flush: all 8 chains flushed"
