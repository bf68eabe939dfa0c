#!/bin/bash
# Build and run the lss_recip faithful-rounding proof and the model cross-check
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/arith_recip/prove}
threads=${THREADS:-4}
mkdir -p "$build"

gcc -O2 -Wall -Wextra -pthread -I"$root/model" -o "$build/recip_prove" "$root/model/recip_prove.c" -lm
"$build/recip_prove" --threads "$threads" "$@"
python3 "$root/model/recip_crosscheck.py" "$build/recip_prove"
