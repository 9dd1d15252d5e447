#!/bin/bash
# every step logs to build/signoff_steps/STEP.log and the run goes on after a failure, so that one run
# lists every miss; a step that cannot run counts as failed
set -u
cd "$(dirname "$0")/.."
log=build/signoff_steps
rm -rf "$log"
mkdir -p "$log"
jobs="${SIGNOFF_JOBS:-8}"

# the record check compares with runs/signoff.csv unless a new record is asked for
record=()
if [ -n "${RECORD:-}" ]; then
    record=(--record)
fi

# a step's verdict goes to its own file, because the tile's checks run in a background shell
step() {
    local name=$1
    shift
    local start
    start=$(date -u +%s)
    echo "== $name ($(date -u +%H:%M))"
    "$@" >"$log/$name.log" 2>&1
    local status=$?
    local minutes=$(( ($(date -u +%s) - start + 30) / 60 ))
    if [ $status -eq 0 ]; then
        echo "PASS $name (${minutes} min)"
        echo "$name PASS $(date -u -d @"$start" +%H:%M) $minutes" >>"$log/steps.txt"
    else
        echo "FAIL $name (${minutes} min, log: $log/$name.log)"
        echo "$name FAIL $(date -u -d @"$start" +%H:%M) $minutes" >>"$log/steps.txt"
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

tile_checks() {
    step tile_checks make tile-checks CHECK_ODB=build/tile/results/asap7/xcor_tile/base/3_place.odb
    step tile_bitslice make tile-bitslice-check
    step tile_scan make scan-tile
    step tile_signoff signoff_level signoff/xcor_tile.toml -j 4 "${record[@]}"
    step tile_view_check make tile-view-check
}

# tile: layout and views from the routed database
step tile_layout make tile-final
step tile_views make tile-views TILE_VIEW_STAGE=6_final

# the tile's own checks and sign-off run beside the top's layout, which needs only the tile's views
tile_checks &
tile_shell=$!

step top_layout make top-eco
wait $tile_shell

step top_checks make top-checks
step top_scan make scan-top
step top_signoff signoff_level signoff/xcor_top.toml -j "$jobs" "${record[@]}"

# across the hierarchy
step flat_timing make flat-timing
step four_state make four-state
step check_tests make check-tests

# the hand-off views of both levels from the signed-off databases, each read back by its consumer
step views make views
step top_view_check make top-view-check

passed=$(grep -c ' PASS ' "$log/steps.txt")
failed=$(grep -c ' FAIL ' "$log/steps.txt")
echo "signoff: $(awk '$2 == "FAIL" {printf "%s ", $1}' "$log/steps.txt")"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
