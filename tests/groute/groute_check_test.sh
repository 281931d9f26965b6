#!/bin/sh
# Overflow check of the global-routing stage, on stub outputs and on a tiny case of each kind
# Usage: PNR='LAYOUT TOOL' LAYOUT_HOOKS=FILE PLATFORM_DIR=FOLDER THREADS=N groute_check_test.sh SCRATCH_FOLDER
set -u

scratch=$1
failed=0

fail() {
    echo "groute-check: FAIL: $*"
    failed=1
}

for name in PNR LAYOUT_HOOKS PLATFORM_DIR THREADS; do
    eval "value=\${$name:-}"
    [ -n "$value" ] || { echo "groute-check: FAIL: $name is not set (make test-groute-check sets it)"; exit 1; }
done
mkdir -p "$scratch" || { echo "groute-check: FAIL: cannot make $scratch"; exit 1; }
rm -f "$scratch"/overflow_*

# Stub outputs
$PNR tools/route_overflow_stub.tcl > "$scratch/overflow_stub.log" 2>&1 || fail "the hook misread a stub, see $scratch/overflow_stub.log"

# Tiny cases
# case, expected exit (0 passes, 1 stops), and the line that the check must print
run_case() {
    case=$1
    expected=$2
    line=$3
    log=$scratch/overflow_$case.log
    BUILD_DIR=$scratch GROUTE_CASE=$case $PNR tests/groute/overflow_case.tcl > "$log" 2>&1
    status=$?
    [ $status -eq 0 ] || status=1
    [ $status -eq "$expected" ] || fail "$case: exit $status, expected $expected, see $log"
    grep -q "$line" "$log" || fail "$case: no line matching '$line' in $log"
    grep -h "groute: " "$log" | sed "s/^/groute-check: $case: /"
}
run_case clean 0 "groute: incremental global routing left no overflow"
run_case first 1 "groute: global routing left [1-9][0-9]* tracks of overflow"
run_case incremental 1 "groute: incremental global routing left [1-9][0-9]* tracks of overflow"
grep -q "groute: global routing left no overflow" "$scratch/overflow_incremental.log" \
    || fail "incremental: the first route of the case did not pass"

if [ $failed -ne 0 ]; then
    exit 1
fi
echo "groute-check: PASS"
