#!/bin/bash
# Lockstep runs of the surviving mutants, and of one control mutant that the runs must catch,
# from the project root. SEED and CYCLES set the traffic (1 and 1,000,000 unless given).
set -u
seed=${SEED:-1}
cycles=${CYCLES:-1000000}
status=0

for patch in tests/lockstep/mutants/*.patch; do
    name=$(basename "$patch" .patch)
    tests/lockstep/run_lockstep.sh "$patch" "$seed" "$cycles"
    code=$?
    case "$name:$code" in
        control_*:1) echo "ok: control $name is caught" ;;
        control_*:*) echo "FAIL: control $name is not caught (exit $code)"; status=1 ;;
        *:0) ;;
        *) echo "FAIL: survivor $name differs or did not run (exit $code)"; status=1 ;;
    esac
done

[ $status -eq 0 ] && echo "LOCKSTEP RUNS PASS" || echo "LOCKSTEP RUNS FAIL"
exit $status
