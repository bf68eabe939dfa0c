#!/bin/sh
# Hit-record and AXI register benches: run.sh [hit_record|axi_regs|all]
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
models=${MODEL_DIR:-$rtl/memory_models}
out=${BUILD_DIR:-$root/build/hitrec}
seed=${SEED:-1}
which=${1:-all}

mkdir -p "$out"

run_bench() {
  name=$1
  shift
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "FAIL $name: missing source $file"
      exit 1
    fi
  done
  verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal \
    --top-module "${name}_tb" -Mdir "$out/obj_$name" -o "V$name" \
    "$rtl/lss_pkg.sv" "$@" "$here/${name}_tb.sv" > "$out/$name.build.log" 2>&1 || {
    tail -n 30 "$out/$name.build.log"
    echo "FAIL $name: build"
    exit 1
  }
  "$out/obj_$name/V$name" +seed="$seed" > "$out/$name.log" 2>&1 || true
  tail -n 12 "$out/$name.log"
  grep -q "^PASS $name" "$out/$name.log" || {
    echo "FAIL $name (log in $out/$name.log)"
    exit 1
  }
}

if [ "$which" = hit_record ] || [ "$which" = all ]; then
  model_ram=$(grep -l "module fakeram_256x64\b" "$models"/*.v 2>/dev/null | head -n 1 || true)
  model_rf=$(grep -l "module fakeregfile_128x64\b" "$models"/*.v 2>/dev/null | head -n 1 || true)
  run_bench hit_record "$rtl/lss_result_queue.sv" "$rtl/lss_anyhit_queue.sv" \
    "$rtl/lss_hit_record.sv" "$rtl/lss_ram_hit.sv" "$rtl/lss_rf_anyhit.sv" \
    "${model_ram:-$models/fakeram_256x64.v}" "${model_rf:-$models/fakeregfile_128x64.v}"
fi

if [ "$which" = axi_regs ] || [ "$which" = all ]; then
  run_bench axi_regs "$rtl/lss_event_counters.sv" "$rtl/lss_axi_regs.sv"
fi
