#!/usr/bin/env bash
# Usage: tests/scan_flush/cells.sh OUTPUT_DIR
set -euo pipefail

output=${1:?usage: cells.sh OUTPUT_DIR}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
here=$(dirname "$0")

if ! command -v yosys > /dev/null; then
  echo "FAIL: cell models: yosys not found"
  exit 1
fi

libraries=()
sequential=()
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    found=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*)
    if [[ ${#found[@]} -ne 1 || ! -f ${found[0]} ]]; then
      echo "FAIL: cell models: expected one TT Liberty file for $group $vt in $platform/lib/NLDM"
      exit 1
    fi
    libraries+=("${found[0]}")
    if [[ $group == SEQ ]]; then
      sequential+=("${found[0]}")
    fi
  done
done

mkdir -p "$output"
script=
for library in "${libraries[@]}"; do
  script+="read_liberty -ignore_miss_func $library; "
done
if ! yosys -q -l "$output/cells.log" -p "$script opt_expr; opt_merge; opt_clean -purge; write_verilog -noattr $output/cells.v" > /dev/null; then
  echo "FAIL: cell models: yosys could not read the Liberty files (see $output/cells.log)"
  exit 1
fi

# read_liberty skips the clock gates, whose function is a state table, so every
# drive and flavour gets a copy of the one hand-written latch model
for name in $(grep -ho 'cell *( *ICG[A-Za-z0-9_]*' "${sequential[@]}" | sed 's/.*( *//' | sort -u); do
  sed "s/ICGx1_ASAP7_75t_R/$name/" "$here/icg_cell.v" >> "$output/cells.v"
done
