#!/bin/sh
# Bring-up bench of the top level, two-state (Verilator) and four-state (Icarus). Stand-ins for
# units not yet delivered can be given as extra source files in SMOKE_EXTRA, and SMOKE_BUILD moves
# the build folder.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="${SMOKE_BUILD:-$root/build/ctrl/top_smoke}"
mkdir -p "$out"

# Packages go first, lss_pkg ahead of the others, because Icarus needs them in order
sources="$root/rtl/lss_pkg.sv
$(ls "$root"/rtl/*_pkg.sv | grep -v '/lss_pkg.sv$')
$(ls "$root"/rtl/*.sv | grep -v '_pkg.sv$')
$(ls "$root"/rtl/memory_models/*.v)
$SMOKE_EXTRA
$root/tests/models/kit_cells.sv
$root/tests/unit/top/top_smoke_tb.sv"

# Verilator
verilator --binary --timing --timescale 1ps/1ps -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_smoke_tb -Mdir "$out/verilator" -o top_smoke $sources \
  > "$out/verilator_build.log" 2>&1 || {
  tail -n 30 "$out/verilator_build.log"
  echo "top smoke bench: Verilator build failed"
  exit 1
}
"$out/verilator/top_smoke" > "$out/verilator_run.log" 2>&1 || true
cat "$out/verilator_run.log"

# Icarus
iverilog -g2012 -s top_smoke_tb -o "$out/top_smoke.vvp" $sources > "$out/icarus_build.log" 2>&1 || {
  tail -n 30 "$out/icarus_build.log"
  echo "top smoke bench: Icarus build failed"
  exit 1
}
vvp -n "$out/top_smoke.vvp" > "$out/icarus_run.log" 2>&1 || true
cat "$out/icarus_run.log"

grep -q '^PASS$' "$out/verilator_run.log"
grep -q '^PASS$' "$out/icarus_run.log"
echo "top smoke bench: PASS in both simulators"
