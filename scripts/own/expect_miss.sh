#!/usr/bin/env bash
# Run one own check on its bad case: it must report a miss (exit 1), not pass and not fail to run.
set -u
log=$1
shift
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
grep -E '^(FIGURE|MISS|PASS|FAIL)' "$log" | head -8
if [ "$status" -eq 1 ] && grep -q '^MISS ' "$log"; then
  echo "bad case failed as it must: $*"
  exit 0
fi
echo "bad case gave exit status $status, not a miss: $* (log $log)"
exit 1
