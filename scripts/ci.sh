#!/usr/bin/env bash
# runs every CI step even after a failure, then prints the tally
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/gavdos_dfr.toml
placed=build/orfs/results/ihp-sg13g2/gavdos_dfr/base/3_place.odb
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

step "sign-off: lock, design, bench, mutants, coverage" \
    signoff run $config --only lock,design,bench,mutants,coverage --out build/signoff/ci -j "${NUM_CORES:-8}"
step "flow through placement, scan stitched" make place
step "flow checks: constraints, macros, supplies" make flow_check
step "sign-off early on the placed database" \
    signoff run $config --early $placed --out build/signoff/early -j "${NUM_CORES:-8}"
step "floorplan targets" make floorplan_check
step "scan chains" make chain_check
step "four-state reset simulation" make reset-x

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
