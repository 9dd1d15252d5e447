#!/bin/bash
# every CI step logs to build/ci/STEP.log; a step that cannot run counts as failed
set -u
cd "$(dirname "$0")/.."
log=build/ci
rm -rf "$log"
mkdir -p "$log"

passed=0
failed=0
failures=()

record() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name (log: $log/$name.log)"
        tail -n 30 "$log/$name.log"
    fi
}

step() {
    local name=$1
    shift
    echo "== $name"
    "$@" >"$log/$name.log" 2>&1
    record "$name" $?
}

# a sign-off run passes on PASS, OPEN or PARTIAL, and fails on FAIL, ERROR or no verdict
signoff_run() {
    local name=$1
    shift
    signoff "$@" >"$log/$name.log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && ! tail -n 1 "$log/$name.log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'; then
        status=1
    fi
    return $status
}

signoff_step() {
    echo "== $1"
    signoff_run "$@"
    record "$1" $?
}

# layout runs go in the background while the simulations run
make ci-tile-place >"$log/tile_place.log" 2>&1 &
tile_place=$!
make top-synth >"$log/top_synth.log" 2>&1 &
top_synth=$!

# function and coverage of both levels, side by side with the rest
functions="lock,design,bench,coverage,mutants"
signoff_run tile_function run signoff/xcor_tile.toml -j 2 --only $functions --out build/ci/signoff_tile &
tile_function=$!
signoff_run top_function run signoff/xcor_top.toml -j 2 --only $functions --out build/ci/signoff_top &
top_function=$!

step lock signoff lock
step model python3 -m unittest discover -s model
step solver_unit bash tests/unit/run_solver.sh
step vis_acc_unit bash tests/unit/run_vis_acc.sh
step four_state bash tests/xstate/run.sh
step reset bash tests/reset/run.sh

echo "== tile_function, top_function"
wait $tile_function
record tile_function $?
wait $top_function
record top_function $?

wait $tile_place
record tile_place $?
wait $top_synth
record top_synth $?

signoff_step tile_early run signoff/xcor_tile.toml --early build/tile/results/asap7/xcor_tile/base/3_3_place_gp.odb
signoff_step top_early run signoff/xcor_top.toml --early build/top/results/asap7/xcor_top/base/1_synth.v

echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
