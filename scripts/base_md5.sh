#!/bin/bash
set -o pipefail
cd "$(dirname "$0")/.."

# The released base's stage databases and netlists against their recorded md5.
# With --write the list is written from a build folder instead, the third
# argument naming the run in its first line.
list=${BASE_MD5_LIST:-runs/r021_fce_md5.txt}
folder=${1:-build/fce}
stages=(1_synth.v 2_floorplan.odb 3_scan.odb 4_pdn.odb 5_place.odb 5_1_spares.odb 5_2_stitch.odb 6_repair.odb
  7_detail_place.odb 8_cts.odb 9_groute.odb 10_route.odb 10_1_antenna.odb final.odb final.v final.def)

if [ "${2:-}" = --write ]; then
  sums=$(cd "$folder" && md5sum "${stages[@]}") || { echo "base_md5: cannot read every stage in $folder"; exit 1; }
  printf '# Written by scripts/base_md5.sh --write from %s\n%s\n' "${3:-$folder}" "$sums" > "$list"
  echo "base_md5: wrote $list from $folder"
  exit 0
fi

if [ ! -s "$list" ]; then
  echo "base_md5: $list is missing or empty"
  exit 1
fi
status=0
printf '%-20s %-34s %-34s %s\n' file recorded built verdict
for stage in "${stages[@]}"; do
  recorded=$(awk -v file="$stage" '$2 == file { print $1 }' "$list")
  built=$( [ -f "$folder/$stage" ] && md5sum "$folder/$stage" | cut -d' ' -f1 )
  if [ -z "$recorded" ] || [ -z "$built" ]; then
    verdict=MISSING
    status=1
  elif [ "$recorded" = "$built" ]; then
    verdict=same
  else
    verdict=DIFFERS
    status=1
  fi
  printf '%-20s %-34s %-34s %s\n' "$stage" "${recorded:-none}" "${built:-none}" "$verdict"
done
if [ $status -eq 0 ]; then
  echo "BASE MD5 PASS: $folder repeats every database and netlist of $list"
else
  echo "BASE MD5 FAIL: $folder differs from $list"
fi
exit $status
