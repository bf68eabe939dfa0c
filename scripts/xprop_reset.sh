#!/bin/sh
# Four-state reset simulation of the whole top in Icarus
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
# XPROP_DESIGN names another design description, such as a patched copy of the RTL.
design=${XPROP_DESIGN:-design.json}
out="$root/${XPROP_OUT:-build/xprop}"
mkdir -p "$out"

sources=$(cd "$root" && python3 -c "import json; d = json.load(open('$design')); print(' '.join(d['files']))")
models=$(ls "$root"/rtl/memory_models/*.v)

cd "$root"
iverilog -g2012 -s xprop_tb -o "$out/xprop.vvp" $sources $models \
  tests/models/kit_cells.sv tests/xprop/xprop_tb.sv > "$out/build.log" 2>&1 || {
  tail -n 20 "$out/build.log"
  echo "XPROP FAIL: the bench does not build"
  exit 1
}
timeout 600 vvp -n "$out/xprop.vvp" > "$out/run.log" 2>&1 || true
tail -n 12 "$out/run.log"
if grep -q '^ERROR' "$out/run.log"; then
  echo "XPROP FAIL: an assertion failed"
  exit 1
fi
grep -q '^XPROP PASS' "$out/run.log"
