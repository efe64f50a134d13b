#!/usr/bin/env bash
# Usage: tests/bad_inputs/report_mask_diff.sh, after make eco and the patched synthesis
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=$(realpath -m "${WORK:-build/bad_inputs/report_mask_diff}")
base_odb=${BASE_ODB:-build/eco/bitonto_itc.odb}
patched=${PATCHED:-build/report_mask/synth/bitonto_itc.v}
liberty=${LIBERTY_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM}
diff=(python3 eco/report_mask/diff.py --liberty-dir "$liberty" --module sequencer)
failed=()

fail() {
  echo "FAIL: bad report-mask diff inputs: $*"
  exit 1
}

changed() {
  local original=$1 damaged=$2 what=$3
  [[ -s $damaged ]] || fail "$what: $damaged was not written"
  cmp -s "$original" "$damaged" && fail "$what: $damaged is the same as $original"
  return 0
}

# the command must exit non-zero and print a line that matches the pattern
expect() {
  local case=$1 pattern=$2 log=$work/$1.log
  shift 2
  timeout 600 "$@" > "$log" 2>&1
  local status=$?
  if [[ $status -eq 0 ]]; then
    echo "FAIL: $case: the diff passed on the damaged input (see $log)"
    failed+=("$case")
  elif ! grep -Eq "$pattern" "$log"; then
    echo "FAIL: $case: the diff stopped with status $status but without the expected message (see $log)"
    failed+=("$case")
  else
    echo "expected failure seen: $case"
  fi
}

for tool in openroad python3 timeout cmp realpath; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$base_odb" "$patched"; do
  [[ -f $file ]] || fail "$file not found"
done
rm -rf "$work"
mkdir -p "$work" || fail "can't make $work"

# base netlist from the final database
echo "read_db $(realpath "$base_odb")" > "$work/base.tcl"
echo "write_verilog $work/base_final.v" >> "$work/base.tcl"
openroad -no_init -exit "$work/base.tcl" > "$work/base.log" 2>&1 || fail "write_verilog failed (see $work/base.log)"
base=(--base "$work/base_final.v")

# the undamaged inputs pass
timeout 600 "${diff[@]}" "${base[@]}" --patched "$patched" --out "$work/good.json" > "$work/good.log" 2>&1 \
  || fail "the diff does not pass on the undamaged inputs (see $work/good.log)"
grep -q "^diff: self-check passed" "$work/good.log" || fail "no self-check in $work/good.log"

# one new cell left out of the eco
dropped=$(python3 -c '
import json, sys
cells = json.load(open(sys.argv[1]))["cells"]
print(next(c["name"] for c in cells if len(c["pins"]) > 2))' "$work/good.json") \
  || fail "no multi-input new cell in $work/good.json"
expect report_mask_diff_dropped_cell "^diff: error: self-check failed:$" \
  "${diff[@]}" "${base[@]}" --patched "$patched" --out "$work/dropped.json" --drop-cell-for-test "$dropped"

# a gate changed outside the sequencer
awk '/^module \\voter\$/ { inside = 1 }
     inside && !done && /^  AND2x2_ASAP7_75t_R / { sub(/AND2x2_ASAP7_75t_R/, "OR2x2_ASAP7_75t_R"); done = 1 }
     { print }' "$patched" > "$work/outside.v"
changed "$patched" "$work/outside.v" "gate outside the sequencer"
expect report_mask_diff_outside "u_voter/.* differs outside u_sequencer/" \
  "${diff[@]}" "${base[@]}" --patched "$work/outside.v" --out "$work/outside.json"

# no Liberty
expect report_mask_diff_no_liberty "no such liberty folder" \
  python3 eco/report_mask/diff.py "${base[@]}" --patched "$patched" --liberty-dir "$work/no_liberty" \
  --module sequencer --out "$work/no_liberty.json"

if (( ${#failed[@]} )); then
  echo "FAIL: bad report-mask diff inputs: ${failed[*]}"
  exit 1
fi
echo "bad report-mask diff inputs: all failures seen"
