#!/usr/bin/env bash
# Usage: probes/integration/figures.sh BUILD SIGNOFF_NAME DB
set -uo pipefail

fail() {
  echo "FAIL: figures: $*" >&2
  exit 1
}

[[ $# -eq 3 ]] || fail "usage: probes/integration/figures.sh BUILD SIGNOFF_NAME DB"
build=$(realpath -e "$1" 2> /dev/null) || fail "$1 does not exist"
signoff_name=$2
database=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
signoff=$build/signoff/$signoff_name
handoff=$build/handoff
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

for tool in python3 sta cmp stat; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[[ -d $signoff ]] || fail "$signoff is missing"
[[ -f $handoff/load.log ]] || fail "$handoff/load.log is missing"

python3 "$root/probes/integration/files.py" "$build" "$signoff_name" "$database" || exit 1

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# IR map at 1.25 times the load
supply=$(sed -n 's/^Supply voltage *: *\([0-9.eE+-]*\) V$/\1/p' "$signoff/ir/VDD.log" 2> /dev/null)
[[ -n $supply ]] || fail "$signoff/ir/VDD.log gives no supply voltage"
python3 "$root/tests/ir_map.py" "$signoff/ir" "$supply" "$scratch/ir_map.png" > "$scratch/ir_map.log"
line=$(grep -E '^(PASS|FAIL) ir_map: VDD [0-9.]+%, VSS [0-9.]+% at ' "$scratch/ir_map.log")
[[ -n $line ]] || fail "tests/ir_map.py on $signoff/ir: $(tail -n 1 "$scratch/ir_map.log")"
read -r verdict _ _ vdd _ vss _ <<< "$line"
echo "drop: VDD ${vdd%,} and VSS $vss at 1.25 times the load, ir_map $verdict at $(printf '%.3f' "$supply") V"

# port groups, flat and in the Liberty model
# The flow's scripts read build/handoff relative to the working folder, so
# they run in a scratch folder whose build is the one given.
ln -s "$build" "$scratch/build"
for folder in flow probes constraints; do
  ln -s "$root/$folder" "$scratch/$folder"
done
cd "$scratch" || fail "cannot enter $scratch"
outputs=()
for corner in SS FF; do
  HANDOFF_MODE=func HANDOFF_CORNER=$corner sta -no_init -no_splash -exit probes/port_slack/ports.tcl \
    > flat_$corner.log 2>&1 || fail "probes/port_slack/ports.tcl at $corner: $(tail -n 3 flat_$corner.log)"
  HANDOFF_CORNER=$corner sta -no_init -no_splash -exit probes/integration/model_ports.tcl \
    > model_$corner.log 2>&1 || fail "probes/integration/model_ports.tcl at $corner: $(tail -n 3 model_$corner.log)"
  outputs+=(flat:$corner:flat_$corner.log model:$corner:model_$corner.log)
done
python3 "$root/probes/integration/ports.py" "$handoff/load.log" "${outputs[@]}" || exit 1
