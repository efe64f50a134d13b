#!/usr/bin/env bash
# Usage: tests/reset_x/run.sh [NETLIST.v|DESIGN.odb]
set -uo pipefail

fail() {
  echo "FAIL: reset X: $*"
  exit 1
}

[[ $# -le 1 ]] || fail "usage: tests/reset_x/run.sh [NETLIST.v|DESIGN.odb]"
design=${1:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/reset_x}
rtl=${RTL:-$root/rtl}

for tool in yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[[ -z $design || -f $design ]] || fail "$design not found"
mkdir -p "$work"

"$root/tests/scan_flush/cells.sh" "$work" || exit 1
models=("$rtl"/models/*.sv)

if [[ -z $design ]]; then
  # Icarus does not take the voter's two-level packed indexing, so the RTL is
  # elaborated by yosys first. Its multiplexers pass an unknown select on as X
  # where an RTL if statement would take the else branch.
  blackboxes=
  for module in fakeram7_64x256 fakeram_256x128 fakeram_256x64 ICGx1_ASAP7_75t_L; do
    blackboxes+=" --blackboxed-module $module"
  done
  sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' "$root/tests/scan_flush/icg_cell.v" > "$work/icg_cell.v"
  yosys -q -l "$work/rtl.log" -p "read_slang --top bitonto_itc --ignore-assertions $blackboxes \
      $(echo "$rtl"/*.sv) ${models[*]} $work/icg_cell.v; \
      hierarchy -top bitonto_itc; proc; opt_clean; write_verilog -noattr $work/design.v" > /dev/null \
    || fail "yosys could not elaborate the RTL (see $work/rtl.log)"
  design=$work/design.v
elif [[ $design == *.odb ]]; then
  command -v openroad > /dev/null || fail "openroad not found"
  printf 'read_db {%s}\nwrite_verilog {%s}\n' "$(realpath "$design")" "$work/design.v" > "$work/netlist.tcl"
  openroad -no_init -threads 4 -exit "$work/netlist.tcl" > "$work/netlist.log" 2>&1 \
    || fail "openroad could not write a netlist from $design (see $work/netlist.log)"
  design=$work/design.v
fi

# taps and other cells without pins have no Liberty model
grep -oE '^ *[A-Za-z0-9_]+ +[^ ]+ +\(\);' "$design" | awk '{print $1}' | sort -u \
  | sed 's/.*/module &;\nendmodule/' > "$work/empty_cells.v"

iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb \
  "$work/cells.v" "$work/empty_cells.v" "${models[@]}" "$design" "$root/tests/reset_x/reset_x_tb.sv" \
  > "$work/compile.log" 2>&1 || fail "iverilog could not build the testbench (see $work/compile.log)"
timeout 300 vvp -n "$work/reset_x.vvp" | tee "$work/simulation.log"
status=${PIPESTATUS[0]}
[[ $status -eq 0 ]] || fail "vvp stopped with status $status"
grep -q '^FAIL' "$work/simulation.log" && exit 1
grep -q '^PASS: reset X' "$work/simulation.log" || fail "the simulation ended without a result"
