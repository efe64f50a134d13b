#!/bin/sh
# regenerate every case into a scratch folder and fail on any byte of difference
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

cd "$root"
python3 -m model.generate --out "$scratch" >/dev/null
diff -r "$scratch" tests/cases
echo "tests/cases matches the model"
