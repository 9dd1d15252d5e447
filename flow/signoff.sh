#!/bin/bash
# every step logs to build/signoff_steps/STEP.log and the run goes on after a failure, so that one run
# lists every miss; a step that cannot run counts as failed
set -u
cd "$(dirname "$0")/.."
log=build/signoff_steps
rm -rf "$log"
mkdir -p "$log"
jobs="${SIGNOFF_JOBS:-8}"

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "== $name ($(date -u +%H:%M))"
    "$@" >"$log/$name.log" 2>&1
    local status=$?
    if [ $status -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name (log: $log/$name.log)"
        tail -n 20 "$log/$name.log"
    fi
    return $status
}

# only SIGNOFF PASS is signed off
signoff_level() {
    local verdict
    verdict=$(signoff run "$@" | tee /dev/stderr | tail -n 1)
    [[ $verdict == "SIGNOFF PASS"* ]]
}

# tile: layout, views from the routed database, own checks, sign-off
step tile_layout make tile-final
step tile_views make tile-views TILE_VIEW_STAGE=6_final
step tile_checks make tile-checks CHECK_ODB=build/tile/results/asap7/xcor_tile/base/3_place.odb
step tile_bitslice make tile-bitslice-check
step tile_scan make scan-tile
step tile_signoff signoff_level signoff/xcor_tile.toml -j "$jobs" --record

# top on the tile's routed views
step top_layout make top-eco
step top_checks make top-checks
step top_scan make scan-top
step top_signoff signoff_level signoff/xcor_top.toml -j "$jobs" --record

# across the hierarchy
step flat_timing make flat-timing
step four_state make four-state
step check_tests make check-tests

echo "signoff: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
