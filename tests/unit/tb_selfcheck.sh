#!/bin/sh
# Builds the top-level testbench with Verilator and runs every run of it, as the sign-off bench does.
# RUNS="verdicts pending" picks runs, SEED=n adds +seed=n, OUT=folder moves the build.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out="${OUT:-$root/build/tb/selfcheck}"
runs="${RUNS:-workload latency verdicts pending overtake backpressure core_reset axi_reset registers corners all_hits}"
mkdir -p "$out"

# Kit cells used in the RTL, which the sign-off tool models on its own
cat > "$out/kit_cells.sv" <<'EOF'
module ICGx4_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module BUFx4_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = A;
endmodule
EOF

# Build
# Packages go first, lss_pkg ahead of the others
sources="$root/rtl/lss_pkg.sv $(ls "$root"/rtl/*_pkg.sv | grep -v '/lss_pkg.sv$') \
  $(ls "$root"/rtl/*.sv | grep -v '_pkg.sv$') $(ls "$root"/rtl/memory_models/*.v)"
verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module whistler_lss_tb -Mdir "$out/obj" -o whistler_lss_tb \
  $sources "$out/kit_cells.sv" "$root/tb/whistler_lss_tb.sv" > "$out/build.log" 2>&1 || {
  tail -n 30 "$out/build.log"
  echo "testbench build failed, see $out/build.log"
  exit 1
}

# Runs, from the project root so that tests/cases is found
cd "$root"
failed=0
start=$(date +%s)
for run in $runs; do
  log="$out/$run.log"
  begin=$(date +%s)
  "$out/obj/whistler_lss_tb" +test=$run ${SEED:++seed=$SEED} +period_ns=1.25 > "$log" 2>&1 || true
  seconds=$(( $(date +%s) - begin ))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  figures=$(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | cut -d' ' -f2- | tr '\n' ' ')
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    printf '%-14s pass  %3ds  %s\n' "$run" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf '%-14s FAIL  %3ds  %s\n' "$run" "$seconds" "$(grep -m 1 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' "$log")"
  fi
done
echo "$failed run(s) failed, $(( $(date +%s) - start )) s in all, logs in $out"
[ "$failed" -eq 0 ]
