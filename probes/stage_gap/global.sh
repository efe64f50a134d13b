#!/usr/bin/env bash
# Usage: probes/stage_gap/global.sh BUILD_FOLDER PRE_ECO_SIGNOFF_FOLDER OUT_FOLDER
# The global-route estimate on the route stage's global.odb against sign-off's
# parasitics of the routed database before the ECO, which holds the same cells.
set -euo pipefail
build=$1
signoff=$2
out=$3
mkdir -p "$out"
PROBE_DB=$build/route/global.odb PROBE_GLOBAL=1 PROBE_SDC=constraints/func.sdc PROBE_OUT=$out/global.txt \
  openroad -no_init -threads 4 -exit probes/stage_gap/slacks.tcl > "$out/global.log" 2>&1
PROBE_DB=$build/final/bitonto_itc.odb PROBE_SDC=constraints/func.sdc PROBE_OUT=$out/signoff.txt \
  PROBE_SPEF_SLOW=$signoff/parasitics/SS.spef PROBE_SPEF_FAST=$signoff/parasitics/FF.spef \
  openroad -no_init -threads 4 -exit probes/stage_gap/slacks.tcl > "$out/signoff.log" 2>&1
python3 probes/stage_gap/gap.py "$out/global.txt" "$out/signoff.txt" 10
