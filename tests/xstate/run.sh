#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build="${XSTATE_BUILD:-build/xstate}"
mkdir -p "$build"

# source lists, replaced by netlists and cell models for gate-level runs
models="tests/models/ICGx1_ASAP7_75t_L.sv tests/models/fakeram_256x64.sv"
rtl_rest=$(ls rtl/*.sv | grep -v '/xcor_pkg\.sv$' | tr '\n' ' ')
tile_sources="${XSTATE_TILE_SOURCES:-rtl/xcor_pkg.sv rtl/xcor_clock_gate.sv rtl/xcor_cell.sv rtl/xcor_tile.sv $models}"
top_sources="${XSTATE_TOP_SOURCES:-rtl/xcor_pkg.sv $rtl_rest $models}"

tile_cycles="${XSTATE_TILE_CYCLES:-400}"
top_cycles="${XSTATE_TOP_CYCLES:-3200}"

failures=0

run_level() {
    local level="$1"
    local sources="$2"
    local cycles="$3"
    local bench="xcor_${level}_xstate_tb"

    # the rtl's concurrent assertions are skipped, Icarus supports only immediate ones
    if ! iverilog -g2012 -gsupported-assertions -I tests/common -o "$build/$level.vvp" -s "$bench" \
            $sources "tests/xstate/$bench.sv" > "$build/$level.build.log" 2>&1; then
        grep -v "constant selects in always_\* processes" "$build/$level.build.log" | head -20
        echo "FAIL xcor_$level: build error"
        failures=$((failures + 1))
        return
    fi

    vvp -n "$build/$level.vvp" +cycles="$cycles" > "$build/$level.log" 2>&1
    grep "^xstate " "$build/$level.log"
    if grep -q "^XSTATE PASS" "$build/$level.log"; then
        grep "^XSTATE PASS" "$build/$level.log" | sed 's/^XSTATE //'
    else
        grep "^XSTATE FAIL" "$build/$level.log" | sed 's/^XSTATE //' || true
        grep -q "^XSTATE FAIL" "$build/$level.log" || echo "FAIL xcor_$level: no result from the simulation"
        failures=$((failures + 1))
    fi
}

run_level tile "$tile_sources" "$tile_cycles"
run_level top "$top_sources" "$top_cycles"

exit $((failures > 0))
