#!/usr/bin/env bash
# Usage: tests/scan_flush/run.sh [--full] NETLIST.v|DESIGN.odb
set -uo pipefail

fail() {
  echo "FAIL: scan flush: $*"
  exit 1
}

full=
if [[ ${1:-} == --full ]]; then
  full=--full
  shift
fi
[[ $# -eq 1 ]] || fail "usage: tests/scan_flush/run.sh [--full] NETLIST.v|DESIGN.odb"
design=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/scan_flush}

for tool in python3 yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[[ -f $design ]] || fail "$design not found"
mkdir -p "$work"

# netlist
if [[ $design == *.odb ]]; then
  command -v openroad > /dev/null || fail "openroad not found"
  printf 'read_db {%s}\nwrite_verilog {%s}\n' "$(realpath "$design")" "$work/netlist.v" > "$work/netlist.tcl"
  openroad -no_init -threads 4 -exit "$work/netlist.tcl" > "$work/netlist.log" 2>&1 \
    || fail "openroad could not write a netlist from $design (see $work/netlist.log)"
  design=$work/netlist.v
fi

"$root/tests/scan_flush/cells.sh" "$work" || exit 1

# chains
python3 "$root/tests/scan_flush/chains.py" $full "$design" \
  --cells "$work/cells.v" --macros "$root"/rtl/models/*.sv \
  --table "$work/chains.txt" --shift-netlist "$work/shift.v" || exit 1

# shift
models=()
if [[ -n $full ]]; then
  models=("$root"/rtl/models/*.sv)
fi
iverilog -g2012 -o "$work/scan_flush.vvp" -s scan_flush_tb \
  "$work/cells.v" "${models[@]}" "$work/shift.v" "$root/tests/scan_flush/scan_flush_tb.sv" > "$work/compile.log" 2>&1 \
  || fail "iverilog could not build the testbench (see $work/compile.log)"
timeout 600 vvp -n "$work/scan_flush.vvp" +chains="$work/chains.txt" | tee "$work/simulation.log"
status=${PIPESTATUS[0]}
[[ $status -eq 0 ]] || fail "vvp stopped with status $status"
grep -q '^FAIL' "$work/simulation.log" && exit 1
grep -q '^PASS: scan flush' "$work/simulation.log" || fail "the simulation ended without a result"
