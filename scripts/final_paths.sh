#!/bin/bash
set -o pipefail
cd "$(dirname "$0")/.."

# DESIGN selects the revision (fce or fce_eco), and SDC_FILES its functional
# constraints, as make exports them; the second revision's add its multicycle
# exception.
design=${DESIGN:-fce}
func_sdc=${SDC_FILES:-constraints/fce_func.sdc}
report_dir=${REPORT_DIR:-build/$design/reports}
log_dir=$report_dir/logs
mkdir -p "$log_dir"
export REPORT_DIR=$report_dir

summary=$report_dir/final_paths.txt
parts=("$report_dir/loop_stages_final_slow.txt")
for mode in func shift; do
  parts+=("$report_dir/worst_paths_${mode}_slow.txt" "$report_dir/worst_paths_${mode}_fast.txt")
done
rm -f "$summary" "${parts[@]}"

session() {
  local name=$1 threads=$2 script=$3
  shift 3
  env NUM_THREADS="$threads" "$@" openroad -exit -no_init -threads "$threads" "$script" > "$log_dir/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ]; then
    tail -5 "$log_dir/$name.log"
    echo "final_paths: $name failed (exit $status), see $log_dir/$name.log"
  fi
  return $status
}

# PATH SESSIONS
# Four sessions of one thread each, then the loop with four threads, so no
# more than four threads run at any time.
pids=()
for mode in func shift; do
  for corner in slow fast; do
    sdc=$([ "$mode" = func ] && echo "$func_sdc" || echo constraints/fce_shift.sdc)
    session "paths_${mode}_$corner" 1 scripts/worst_paths.tcl SDC_FILES="$sdc" CORNER=$corner &
    pids+=($!)
  done
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

# LOOP STAGES
session loop_final_slow 4 flow/report_loop.tcl SDC_FILES="$func_sdc" CHECKPOINT=final CORNER=slow \
  || status=1

if [ $status -ne 0 ]; then
  exit 1
fi

# SUMMARY
for part in "${parts[@]}"; do
  if [ ! -s "$part" ]; then
    echo "final_paths: $part is missing or empty"
    exit 1
  fi
  cat "$part" >> "$summary"
  echo >> "$summary"
done
cat "$summary"
