#!/usr/bin/env bash
# the whole sign-off: the signoff command, then the project's own measurements on the final database
set -uo pipefail
cd "$(dirname "$0")/.."

final=build/orfs/results/ihp-sg13g2/gavdos_dfr/eco/6_final.odb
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

if [ ! -f "$final" ]; then
    echo "no final database $final"
    exit 1
fi

# A whole run from a checkout renews runs/signoff.csv, which is then committed with the run's
# record; SIGNOFF_RECORD=0 compares against the committed figures instead.
record=(--record)
if [ "${SIGNOFF_RECORD:-1}" = 0 ] && [ -f runs/signoff.csv ]; then
    record=()
fi
step "signoff" signoff run signoff/gavdos_dfr.toml -j "${NUM_CORES:-8}" "${record[@]}"
# the scripts themselves, since the make targets would first bring the flow up to date
step "scan chains" env SCAN_ODB=$final openroad -no_init -threads 4 -exit scripts/check_chains.tcl
step "shift simulation" env SCAN_ODB=$final scripts/shift_sim/run.sh
step "four-state reset simulation" make reset-x
step "clock insertion and skew" make clock-tree MEASURE_ODB=$final
step "hold buffers" make hold-buffers MEASURE_ODB=$final
step "utilization" make utilization MEASURE_PLACED_ODB=$final
step "shift IR" make shift-ir MEASURE_ODB=$final
step "full-range BIST simulation" make bist-sim MEASURE_ODB=$final

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
