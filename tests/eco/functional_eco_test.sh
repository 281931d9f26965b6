#!/bin/sh
# Functional ECO test: a spare inverter on eg_err_corr of a copy of the signed-off layout
# Usage: PNR=... EQUIV=... EQUIV_LIBS=... functional_eco_test.sh SOURCE_FOLDER SCRATCH_FOLDER PROTECTED_FOLDER
# PLATFORM_DIR and LAYOUT_HOOKS come from the make files, as for the layout stages.
set -u

source=$1
scratch=$2
protected=$3
description=tests/cases/eco_invert_err_corr.txt
rtl_patch=tests/cases/eco_invert_err_corr.patch
unknown=tests/cases/eco_invert_err_corr_unknown.txt
config=tests/eco/functional_eco.toml
signoff_out=build/signoff/functional-eco-test
export THREADS=${THREADS:-4}

fail() {
    echo "functional-eco-test: FAIL: $*"
    exit 1
}

# Folders
for variable in PNR EQUIV EQUIV_LIBS PLATFORM_DIR LAYOUT_HOOKS; do
    eval "[ -n \"\${$variable:-}\" ]" || fail "$variable is not set"
done
for file in final.odb final.def final.gds; do
    [ -f "$source/$file" ] || fail "no signed-off $file in $source"
done
scratch_real=$(realpath -m "$scratch")
for folder in "$protected" "$source"; do
    case "$scratch_real/" in
        "$(realpath -m "$folder")"/*) fail "$scratch lies in $folder, which the test never writes" ;;
    esac
done
mkdir -p "$scratch" || fail "cannot make $scratch"

# Only the test's own files are cleared, so that a mistaken folder loses nothing else.
rm -rf "$scratch"/signed_off "$scratch"/bad "$scratch"/refused "$scratch"/rtl_patched "$scratch"/equiv \
       "$scratch"/equiv_unpatched
rm -f "$scratch"/final.* "$scratch"/final_pg.v "$scratch"/functional_eco* "$scratch"/*.log "$scratch"/times.txt \
      "$scratch"/exhausted.txt "$scratch"/*.status
mkdir -p "$scratch/signed_off"
cp "$source/final.odb" "$source/final.def" "$source/final.gds" "$scratch/signed_off/" || fail "cannot copy the layout of $source"

# RTL with the ECO's change
mkdir -p "$scratch/rtl_patched"
cp -a rtl "$scratch/rtl_patched/" || fail "cannot copy rtl/"
patch -s -p1 -d "$scratch/rtl_patched" < "$rtl_patch" || fail "$rtl_patch does not apply to rtl/"

# Steps: a name, whether the command is to pass or fail, and the command, logged in the scratch folder
results=""
failures=0
step() {
    name=$1
    expected=$2
    shift 2
    start=$(date +%s)
    "$@" > "$scratch/$name.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    if [ "$expected" = pass ]; then
        [ $status -eq 0 ] && verdict=ok || verdict=WRONG
    else
        [ $status -ne 0 ] && verdict=ok || verdict=WRONG
    fi
    line=$(printf '%-22s %4d s  exit %-3d expected to %-5s %s' "$name" "$seconds" "$status" "$expected" "$verdict")
    echo "functional-eco-test: $line"
    results="$results
$line"
    [ $verdict = ok ] || failures=$((failures + 1))
    return $status
}

eco() {
    BUILD_DIR=$1 FUNCTIONAL_ECO_SOURCE=$scratch/signed_off FUNCTIONAL_ECO=$2 $PNR flow/functional_eco.tcl
}

# The ECO refuses its source folder, an unknown net, and a gate more than the spares of its type
step eco_into_source fail eco "$scratch/signed_off" "$description"
grep -h "functional_eco: error" "$scratch/eco_into_source.log"
step eco_unknown_net fail eco "$scratch/refused" "$unknown"
grep -h "functional_eco: error" "$scratch/eco_unknown_net.log"
grep -q "no net eg_err_corr_ture" "$scratch/eco_unknown_net.log" || { echo "functional-eco-test: the unknown net is not named"; failures=$((failures + 1)); }

spares=$(grep -c '^ *- spare_[^ ]* INVx1_ASAP7_75t_L ' "$scratch/signed_off/final.def")
number=0
while [ $number -le "$spares" ]; do
    echo "net exhausted_$number"
    echo "gate extra_$number INVx1 A=eg_err_corr Y=exhausted_$number"
    number=$((number + 1))
done > "$scratch/exhausted.txt"
step eco_exhausted fail eco "$scratch/refused" "$scratch/exhausted.txt"
grep -h "functional_eco: error" "$scratch/eco_exhausted.log"
grep -q "no free spare INVx1_ASAP7_75t_L is left for gate extra_$spares\$" "$scratch/eco_exhausted.log" ||
    { echo "functional-eco-test: the ECO does not stop at spare inverter $((spares + 1))"; failures=$((failures + 1)); }
[ ! -e "$scratch/refused/final.odb" ] || { echo "functional-eco-test: a refused ECO wrote a database"; failures=$((failures + 1)); }

# The ECO and its GDS
step eco pass eco "$scratch" "$description" || fail "the ECO stopped, see $scratch/eco.log"
grep -h "^functional_eco:" "$scratch/eco.log"
sed -n '/^[^ ]*:[0-9]*: /p' "$scratch/functional_eco.txt"
step gds pass klayout -zz -r flow/gds.py -rd def="$scratch/final.def" -rd platform="$PLATFORM_DIR" \
    -rd gds="$scratch/final.gds" || fail "no GDS, see $scratch/gds.log"

# A layout with a moved and an added cell, for the metal-only checks to reject
step bad_layout pass env BUILD_DIR="$scratch" FUNCTIONAL_ECO_BAD="$scratch/bad" $PNR tests/eco/functional_eco_bad.tcl ||
    fail "no bad layout, see $scratch/bad_layout.log"
step bad_gds pass klayout -zz -r flow/gds.py -rd def="$scratch/bad/final.def" -rd platform="$PLATFORM_DIR" \
    -rd gds="$scratch/bad/final.gds" || fail "no GDS of the bad layout, see $scratch/bad_gds.log"

# Metal only
# The sign-off command's frozen check runs on both layouts side by side, while the equivalence
# checks below take their turn.
frozen() {
    start=$(date +%s)
    signoff run "$config" -D build="$1" -D start="$scratch/signed_off/final.def" --only frozen --out "$2" -j 2 \
        > "$scratch/$3.log" 2>&1
    echo "$? $(( $(date +%s) - start ))" > "$scratch/$3.status"
}
frozen "$scratch" "$signoff_out" frozen &
frozen_job=$!
frozen "$scratch/bad" "$signoff_out-bad" frozen_bad &
frozen_bad_job=$!

layers() {
    python3 scripts/functional_eco_compare.py "$scratch/signed_off/final.def" "$1/final.def" \
        --lef "$PLATFORM_DIR/lef/asap7_tech_1x_201209.lef" --gds "$scratch/signed_off/final.gds" "$1/final.gds" \
        --lyp "$PLATFORM_DIR/KLayout/asap7.lyp"
}
step compare pass layers "$scratch"
grep -h "changed\|GDS\|nets:" "$scratch/compare.log"
step compare_bad fail layers "$scratch/bad"
grep -h "FAIL" "$scratch/compare_bad.log" | cut -c1-160

# Equivalence with the patched RTL, and without the patch
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
equiv() {
    work=$1
    shift
    $EQUIV --top alkaid_wfq --netlist "$scratch/final.v" --work "$work" --stages "$source/stages" \
        --threads "$THREADS" $(for lib in $EQUIV_LIBS; do printf ' --lib %s' "$lib"; done) "$@"
}
step equiv pass equiv "$scratch/equiv" $(for file in $rtl_files; do printf ' %s' "$scratch/rtl_patched/$file"; done)
step equiv_unpatched fail equiv "$scratch/equiv_unpatched" $rtl_files
# Exit status 1 is a difference found; any other failure is no verdict.
[ $status -eq 1 ] ||
    { echo "functional-eco-test: the unpatched RTL gave no verdict of difference (exit $status)"; failures=$((failures + 1)); }

# The frozen checks' results
wait $frozen_job $frozen_bad_job
tally() {
    name=$1
    expected=$2
    read status seconds < "$scratch/$name.status" || { status=99; seconds=0; }
    if [ "$expected" = pass ]; then
        [ "$status" -eq 0 ] && grep -q "^PASS  *frozen" "$scratch/$name.log" && verdict=ok || verdict=WRONG
    else
        [ "$status" -eq 1 ] && grep -q "^FAIL  *frozen" "$scratch/$name.log" && verdict=ok || verdict=WRONG
    fi
    line=$(printf '%-22s %4d s  exit %-3d expected to %-5s %s' "$name" "$seconds" "$status" "$expected" "$verdict")
    echo "functional-eco-test: $line"
    grep -h "frozen  \|base_layers\|pins:\|outline" "$scratch/$name.log" | cut -c1-200
    results="$results
$line"
    [ $verdict = ok ] || failures=$((failures + 1))
}
tally frozen pass
tally frozen_bad fail

echo "functional-eco-test: results$results"
[ $failures -eq 0 ] || fail "$failures steps did not go as expected"
echo "functional-eco-test: PASS"
