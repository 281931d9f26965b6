#!/bin/sh
# ECO test: weakened worst setup path of a routed copy, repaired by the ECO stage at both corners
# Usage: PNR='LAYOUT TOOL' eco_test.sh ROUTED_ODB SCRATCH_FOLDER PROTECTED_FOLDER
set -u

routed=$1
scratch=$2
protected=$3

fail() {
    echo "eco-test: FAIL: $*"
    exit 1
}

# Folders
[ -n "${PNR:-}" ] || fail "PNR names no layout tool"
[ -f "$routed" ] || fail "no routed database at $routed"
scratch_real=$(realpath -m "$scratch")
protected_real=$(realpath -m "$protected")
case "$scratch_real/" in
    "$protected_real"/*) fail "$scratch lies in $protected, which the test never writes" ;;
esac
[ "$(realpath "$(dirname "$routed")")" != "$scratch_real" ] || fail "$scratch holds the routed database itself"
mkdir -p "$scratch" || fail "cannot make $scratch"

# Only the test's own files are cleared, so that a mistaken folder loses nothing else.
rm -f "$scratch"/route.odb "$scratch"/route.def "$scratch"/eco.odb "$scratch"/eco.def "$scratch"/eco.spef \
      "$scratch"/eco_*.txt "$scratch"/eco_*.rpt "$scratch"/eco_test_* "$scratch"/weaken.log "$scratch"/eco.log \
      "$scratch"/check.log
cp "$routed" "$scratch/route.odb" || fail "cannot copy $routed"

run() {
    name=$1
    shift
    start=$(date +%s)
    BUILD_DIR=$scratch $PNR "$@" > "$scratch/$name.log" 2>&1
    status=$?
    echo "eco-test: $name $(( $(date +%s) - start )) s, exit $status"
    grep -h "^eco_weaken:\|^eco:\|^eco_check:" "$scratch/$name.log"
    return $status
}

# A downsized cell can leave its pins where the router cannot reach them cleanly. The next two
# paths that fail are then tried, each from a fresh copy, and then the first path again with its
# gates moved to a slower threshold voltage, which keeps their pins.
weakened=0
for attempt in "size 0" "size 1" "size 2" "threshold 0"; do
    set -- $attempt
    cp "$routed" "$scratch/route.odb" || fail "cannot copy $routed"
    export ECO_WEAKEN_MODE=$1 ECO_WEAKEN_SKIP=$2
    if run weaken tests/cases/eco_weaken.tcl; then
        weakened=1
        break
    fi
    grep -q "eco_weaken: router violations" "$scratch/weaken.log" || break
done
[ $weakened -eq 1 ] || fail "unable to weaken a path, see $scratch/weaken.log"
run eco flow/eco.tcl || fail "the ECO stage stopped, see $scratch/eco.log"
run check tests/eco/eco_check.tcl || fail "the weakened path is not repaired, see $scratch/eco_test_result.txt"
echo "eco-test: PASS"
