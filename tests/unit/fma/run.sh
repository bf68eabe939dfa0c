#!/usr/bin/env bash
# FMA unit checks: C model against the host, Python model against C, RTL against C
#
# Run from anywhere. FMA_COUNT sets the random vectors per check, FMA_RTL
# points at another copy of the RTL, FMA_BUILD at another build folder.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
unit=$root/tests/unit/fma
build=${FMA_BUILD:-$root/build/arith_fma}
rtl=${FMA_RTL:-$root/rtl}
count=${FMA_COUNT:-2000000}
seed=${FMA_SEED:-1}
mkdir -p "$build"

# C model against the host fmaf
gcc -O2 -Wall -I"$root/model" -I"$unit" -o "$build/fp32_check" "$unit/fp32_check.c" "$root/model/fp32.c" -lm
"$build/fp32_check" "$((count * 5))" "$seed"

# Python model against the C model
"$build/fp32_check" --dump "$((count / 10))" "$((seed + 100))" "$build/python_vectors.txt"
python3 "$unit/fp32_py_check.py" "$build/python_vectors.txt"

# RTL against the C model
verilator --cc --exe --build -j 2 -O2 -Wall -Wno-UNUSEDSIGNAL \
  --top-module lss_fma --Mdir "$build/obj_lss_fma" \
  -CFLAGS "-O2 -I$root/model -I$unit" \
  "$rtl"/lss_fma*.sv "$unit/lss_fma_harness.cpp" "$root/model/fp32.c" \
  -o lss_fma_bench > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }
"$build/obj_lss_fma/lss_fma_bench" "$count" "$seed"
