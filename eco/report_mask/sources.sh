#!/bin/bash
# copies of the released sources with the report-mask patches applied, and a
# design.json that names them
set -euo pipefail
dest=$1
here=$(dirname "$0")

rm -rf "$dest"
mkdir -p "$dest"
cp -r rtl tb model "$dest"/
mkdir -p "$dest/tests"
cp -r tests/model tests/cases "$dest/tests"/
for patch in rtl bench model; do
    if [[ -s $here/$patch.patch ]]; then
        patch --quiet --no-backup-if-mismatch -p1 -d "$dest" < "$here/$patch.patch"
    fi
done
if find "$dest" -name '*.rej' | grep -q .; then
    echo "sources.sh: a patch did not apply" >&2
    exit 1
fi

python3 - "$dest" <<'PY'
import json
import sys

dest = sys.argv[1]
design = json.load(open("design.json"))
design["files"] = [f"{dest}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{dest}/{name}" for name in design["bench"]["files"]]
design["bench"]["plusargs"] = [{"+test=config": "+test=config,mask", "+test=faults": "+test=faults,mask_reports"}.get(run, run) for run in design["bench"]["plusargs"]]
design["model"] = f"{dest}/{design['model']}"
json.dump(design, open(f"{dest}/design.json", "w"), indent=2)
PY
