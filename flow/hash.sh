#!/bin/sh
set -e
out=$1
shift
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "hash.sh: missing input $file" >&2
    exit 1
  fi
done
new=$(sha256sum "$@"; echo "threads $NUM_THREADS")
if [ ! -f "$out" ] || [ "$(cat "$out")" != "$new" ]; then
  printf '%s\n' "$new" > "$out"
fi
