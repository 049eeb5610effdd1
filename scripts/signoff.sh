#!/usr/bin/env bash
# the whole sign-off: the signoff command, then the project's own measurements on the final
# database
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/orfs/results/ihp-sg13g2/gavdos_dfr
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        echo "=== $name: passed"
        passed=$((passed + 1))
    else
        echo "=== $name: FAILED"
        failed=$((failed + 1))
    fi
}

# A whole run from a checkout renews runs/signoff.csv, which is then committed with the run's
# record; SIGNOFF_RECORD=0 compares against the committed figures instead.
record=(--record)
if [ "${SIGNOFF_RECORD:-1}" = 0 ] && [ -f runs/signoff.csv ]; then
    record=()
fi

# one level: configuration, final database, the tree whose RTL and benches it was built from,
# and for a metal fix its name and the report of the spares that it uses
level() {
    local label=$1 config=$2 final=$3 tree=$4 fix=${5:-} spare_map=${6:-}
    if [ ! -f "$final" ]; then
        echo "=== $label: no final database $final"
        failed=$((failed + 1))
        return
    fi
    step "$label: signoff" signoff run "$config" -j "${NUM_CORES:-8}" "${record[@]}"
    # the scripts themselves, since the make targets would first bring the flow up to date
    step "$label: scan chains" env SCAN_ODB=$final openroad -no_init -threads 4 -exit scripts/check_chains.tcl
    step "$label: shift simulation" env SCAN_ODB=$PWD/$final SHIFT_WORK=$PWD/build/measure/$label/shift_sim scripts/shift_sim/run.sh
    step "$label: four-state reset simulation" $tree/scripts/reset_x_sim/run.sh $PWD/build/measure/$label/reset_x
    step "$label: clock insertion and skew" make clock-tree MEASURE_ODB=$final MEASURE_OUT=build/measure/$label
    step "$label: hold buffers" make hold-buffers MEASURE_ODB=$final MEASURE_OUT=build/measure/$label
    step "$label: utilization" make utilization MEASURE_PLACED_ODB=$final MEASURE_OUT=build/measure/$label
    step "$label: spare cells" make spare-cells MEASURE_ODB=$final MEASURE_OUT=build/measure/$label \
        ${spare_map:+SPARE_FIX_MAP=$spare_map}
    if [ -n "$fix" ]; then
        step "$label: crosstalk bound on the changed nets" make fix-crosstalk FIX=$fix
    fi
    step "$label: TopMetal2 wide-line spacing" scripts/wide_space.sh ${final%.odb}.gds build/measure/$label/wide_space
    step "$label: shift IR" make shift-ir MEASURE_ODB=$final MEASURE_OUT=build/measure/$label
    step "$label: full-range BIST simulation" env BIST_ODB=$PWD/$final \
        $tree/scripts/bist_sim/run.sh $PWD/build/measure/$label/bist_sim
}

level release_3_0 signoff/gavdos_dfr.toml $results/eco/6_final.odb .

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
