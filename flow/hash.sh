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

# A stage whose inputs are unchanged but whose thread count differs would be
# rebuilt, and results repeat only at a fixed count, so make stops instead.
if [ -f "$out" ] && [ "${REBUILD_THREADS:-0}" != 1 ]; then
  old_threads=$(sed -n 's/^threads //p' "$out")
  if [ "$old_threads" != "$NUM_THREADS" ] && [ "$(grep -v '^threads ' "$out")" = "$(sha256sum "$@")" ]; then
    echo "hash.sh: $out was built with $old_threads threads, not $NUM_THREADS; call make with that count, or set REBUILD_THREADS=1 to rebuild" >&2
    exit 1
  fi
fi
if [ ! -f "$out" ] || [ "$(cat "$out")" != "$new" ]; then
  printf '%s\n' "$new" > "$out"
fi
