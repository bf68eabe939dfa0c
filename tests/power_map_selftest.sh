#!/bin/bash
# Own test of scripts/power_map.py on the small cases in tests/cases/power_map, run from the project root
set -u
cases=tests/cases/power_map
scratch=$(mktemp -d)
status=0

run_case() {
    python3 scripts/power_map.py --power $cases/power.toml --ir $cases/$1 --out $scratch/$1.csv --run "case $1" > $scratch/$1.log 2>&1
}

expect_pass() {
    run_case "$1"
    local code=$?
    if [ $code -ne 0 ] || ! grep -q "$2" $scratch/$1.log; then
        echo "FAIL: case $1 exit $code, expected '$2'"; cat $scratch/$1.log; status=1
    else
        echo "ok: case $1 gives '$2'"
    fi
}

expect_fail() {
    run_case "$1"
    local code=$?
    if [ $code -ne 1 ] || ! grep -q "$2" $scratch/$1.log; then
        echo "FAIL: case $1 exit $code, expected exit 1 and '$2'"; cat $scratch/$1.log; status=1
    else
        echo "ok: case $1 fails with '$2'"
    fi
}

# Good tables, with the map's rows and its header
expect_pass good "busiest VDD bump at 50.0, 11.6 um, 2.000 mA, 1.40 mW"
expect_pass good "busiest VSS bump at 70.0, 11.6 um, 2.500 mA, 1.75 mW"
if [ "$(grep -c '^V' $scratch/good.csv)" != 4 ] || ! head -1 $scratch/good.csv | grep -q "(case good); do not edit"; then
    echo "FAIL: the map of case good is not 4 bumps with its header"; cat $scratch/good.csv; status=1
fi

# Bad tables
expect_fail unparsed "unreadable line 3"
expect_fail dead_bump "VSS bump at 70.0, 10.0 um has no current"
expect_fail missing "VSS.current.csv is missing"

rm -rf "$scratch"
[ $status -eq 0 ] && echo "POWER MAP SELFTEST PASS" || echo "POWER MAP SELFTEST FAIL"
exit $status
