#!/bin/bash
# Build and run the lss_recip exhaustive-mantissa testbench (from the repository root)
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/arith_recip/unit}
mkdir -p "$build"

verilator --cc --exe --build -j 2 -Wall -Wno-UNUSEDSIGNAL -O3 \
  --top-module lss_recip -Mdir "$build/obj" \
  -CFLAGS "-O2 -I$root/model" \
  "$rtl/lss_recip.sv" "$rtl/lss_recip_table.sv" "$root/tests/unit/recip/recip_tb.cpp" \
  -o Vrecip_tb > "$build/build.log"
"$build/obj/Vrecip_tb"
