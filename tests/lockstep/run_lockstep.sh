#!/bin/bash
# Lockstep comparison of the RTL against one mutant of it, run from the project root:
#   tests/lockstep/run_lockstep.sh tests/lockstep/mutants/NAME.patch [SEED] [CYCLES]
# Both builds run the same traffic from the same seed. The traffic follows the design's outputs, so
# the two runs see the same inputs until the first cycle in which an output differs, and that
# difference changes every digest from there on.
set -u
patch_file=$1
seed=${2:-1}
cycles=${3:-300000}
out=${LOCKSTEP_OUT:-build/lockstep}
name=$(basename "$patch_file" .patch)
root=$(pwd)

[ -f "$patch_file" ] || { echo "LOCKSTEP ERROR: no patch $patch_file"; exit 2; }
mkdir -p "$out"

build() {
    local rtl=$1 obj=$2
    local sources="$rtl/lss_pkg.sv $(ls $rtl/*_pkg.sv | grep -v '/lss_pkg.sv$') $(ls $rtl/*.sv | grep -v '_pkg.sv$') $(ls $rtl/memory_models/*.v)"
    verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module lockstep_tb \
        -Mdir "$obj" -o lockstep_tb $sources "$root/tests/models/kit_cells.sv" "$root/tests/lockstep/lockstep_tb.sv" \
        > "$obj.build.log" 2>&1 || { tail -20 "$obj.build.log"; echo "LOCKSTEP ERROR: build of $obj failed"; exit 2; }
}

# Reference build, kept while the RTL and the bench are unchanged
stamp=$(cat rtl/*.sv rtl/memory_models/*.v tests/models/kit_cells.sv tests/lockstep/lockstep_tb.sv | sha1sum | cut -c1-12)
if [ ! -x "$out/reference_$stamp/lockstep_tb" ]; then
    build "$root/rtl" "$out/reference_$stamp"
fi

# Mutant build, from a copy of the RTL with the patch applied
rm -rf "$out/$name"
mkdir -p "$out/$name"
cp -r rtl "$out/$name/rtl"
patch -s -p1 -d "$out/$name" < "$patch_file" || { echo "LOCKSTEP ERROR: $patch_file does not apply"; exit 2; }
if diff -rq rtl "$out/$name/rtl" > /dev/null; then
    echo "LOCKSTEP ERROR: $patch_file changes nothing"; exit 2
fi
build "$out/$name/rtl" "$out/$name/obj"

# Runs
args="+seed=$seed +cycles=$cycles"
"$out/reference_$stamp/lockstep_tb" $args > "$out/$name/reference.log" 2>&1
"$out/$name/obj/lockstep_tb" $args > "$out/$name/mutant.log" 2>&1
for log in reference mutant; do
    grep -q "^DIGEST $cycles " "$out/$name/$log.log" || { tail -5 "$out/$name/$log.log"; echo "LOCKSTEP ERROR: the $log run did not finish"; exit 2; }
done
grep "^LOCKSTEP" "$out/$name/reference.log"

first=$(diff <(grep '^DIGEST' "$out/$name/reference.log") <(grep '^DIGEST' "$out/$name/mutant.log") | awk '/^</ {print $3; exit}')
if [ -n "$first" ]; then
    echo "LOCKSTEP DIFFER: $name, an output differs before cycle $first"
    exit 1
fi
echo "LOCKSTEP SAME: $name, every output equal in every one of $cycles cycles (seed $seed)"
