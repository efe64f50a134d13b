#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_WORK:-$here/../build/protocol}
threads=4
limit=300

if [ $# -eq 0 ]; then
  set -- "$here/messages.m" "$here/realign.m"
fi

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found" >&2
    exit 1
  fi
done

mkdir -p "$work"
failed=0

for model in "$@"; do
  name=$(basename "$model" .m)
  if [ ! -f "$model" ]; then
    echo "FAIL $name: no such model $model" >&2
    failed=1
    continue
  fi

  if ! rumur --threads "$threads" --deadlock-detection stuttering --output "$work/$name.c" "$model"; then
    echo "FAIL $name: rumur could not translate the model" >&2
    failed=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread; then
    echo "FAIL $name: the verifier did not compile" >&2
    failed=1
    continue
  fi

  # the verifier exits 0 only when it found no error, so a timeout or crash also fails
  status=0
  start=$(date +%s)
  timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: no result within $limit s" >&2
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$work/$name.log"; then
    grep -v "states explored in" "$work/$name.log" | grep -m 12 -A 2 -i "error\|failed\|deadlock" >&2 || true
    echo "FAIL $name: exit $status, trace in $work/$name.log" >&2
    failed=1
  else
    states=$(grep -E "^[[:space:]]*[0-9]+ states," "$work/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
    echo "PASS $name: $states (${seconds} s wall)"
  fi
done

exit "$failed"
