#!/usr/bin/env bash
set -euo pipefail

root=$(realpath "$(dirname "$0")/..")
design=${DESIGN:-fce}
out=${CLOCK_REPORT_DIR:-$root/build/$design/reports/clock}
threads=${NUM_THREADS:-4}
sessions="slow/func slow/shift fast/func fast/shift"
mkdir -p "$out"
out=$(realpath "$out")

# SESSIONS
# One openroad session per corner and mode, since latencies from several
# loaded corners would mix.
rm -f "$out"/figures_*.txt "$out/tree.rpt" "$out/summary.txt"
timing=""
for session in $sessions; do
  corner=${session%/*}
  mode=${session#*/}
  log=$out/clock_${corner}_$mode.log
  SECONDS=0
  if ! CORNER=$corner MODE=$mode CLOCK_REPORT_DIR=$out \
       openroad -exit -no_init -threads "$threads" "$root/scripts/clock_report.tcl" > "$log" 2>&1; then
    grep -v 'STA-1010' "$log" | tail -20
    echo "clock_report: the $corner $mode session failed, see $log"
    exit 1
  fi
  if [[ ! -s $out/figures_${corner}_$mode.txt ]]; then
    echo "clock_report: the $corner $mode session wrote no figures"
    exit 1
  fi
  echo "$corner $mode took $SECONDS s"
  timing+="$corner $mode $SECONDS s, "
done
[[ -s $out/tree.rpt ]] || { echo "clock_report: no tree report"; exit 1; }

# SUMMARY
# Every session must give the same set of figures, each a number.
files=()
for session in $sessions; do
  files+=("$out/figures_${session/\//_}.txt")
done
{
  echo "Clock figures on build/$design/final.odb with its extracted parasitics, one session per corner and mode."
  echo "Latencies are from the clock port at the rising edge, the mean of early and late (ns)."
  echo
  awk -F '\t' -v header="$sessions" '
    FNR == 1 { file++ }
    NF != 2 || $2 !~ /^-?[0-9]+(\.[0-9]+)?(e-?[0-9]+)?$/ {
      printf "unparsed line %d of %s: %s\n", FNR, FILENAME, $0 > "/dev/stderr"
      bad = 1
      exit 1
    }
    {
      if (!($1 in seen)) { seen[$1] = 1; order[++keys] = $1 }
      value[$1, file] = $2
    }
    END {
      if (bad) exit 1
      count = split(header, names, " ")
      if (file != count) { print "expected " count " figure files, read " file > "/dev/stderr"; exit 1 }
      printf "%-32s", "figure"
      for (i = 1; i <= count; i++) printf " %11s", names[i]
      printf "\n"
      for (k = 1; k <= keys; k++) {
        printf "%-32s", order[k]
        for (i = 1; i <= count; i++) {
          if (!((order[k], i) in value)) { print "\n" order[k] " missing from file " i > "/dev/stderr"; exit 1 }
          v = value[order[k], i]
          if (v ~ /^[0-9]+$/) printf " %11d", v
          else printf " %11.3f", v
        }
        printf "\n"
      }
    }' "${files[@]}"
  echo
  echo "Tree as built, the same in every session:"
  echo
  cat "$out/tree.rpt"
  echo "Sessions: ${timing%, }."
} > "$out/summary.txt.partial"
mv "$out/summary.txt.partial" "$out/summary.txt"
cat "$out/summary.txt"
