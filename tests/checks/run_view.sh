#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

# inputs as for make tile-view-check at FF
netlist="${TILE_NETLIST-build/signoff/xcor_tile/layout/final.v}"
spef="${TILE_SPEF-build/signoff/xcor_tile/parasitics/FF.spef}"
view="${VIEW_LIB-build/tile/views/xcor_tile_ff.lib}"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

check() {
    local name=$1
    shift
    env CORNER=ff TILE_NETLIST="$netlist" TILE_SPEF="$spef" VIEW_LIB="$view" "$@" \
        sta -no_init -no_splash -threads 2 -exit flow/tile/view_check.tcl >"$work/$name.log" 2>&1
    status=$?
    log="$work/$name.log"
    echo "== $name: exit $status, $(tail -n 1 "$log")"
}

judge() {
    local name=$1 verdict=$2
    if [ "$verdict" = ok ]; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name: $verdict"
        tail -n 20 "$log"
    fi
}

# a missing view fails at once
check missing VIEW_LIB="$work/absent.lib"
if [ $status -eq 0 ] || [ "$(tail -n 1 "$log")" != "VIEW CHECK FAIL" ]; then
    judge missing "the session did not fail"
elif ! grep -q "^fail: VIEW_LIB '.*absent.lib' can't be read" "$log"; then
    judge missing "no failure names the missing view"
else
    judge missing ok
fi

# a view whose hold checks on s_x[3] are 10 ps too low fails on that port
if [ ! -s "$view" ]; then
    judge shifted "no view at $view to change"
else
    mkdir -p "$work/shifted"
    awk '
        /pin\("s_x\[3\]"\)/ { port = 1 }
        port && /hold_rising/ { hold = 1 }
        port && /setup_rising/ { port = 0; hold = 0 }
        hold && /values\("/ {
            match($0, /"[-0-9.]+"/)
            value = substr($0, RSTART + 1, RLENGTH - 2) - 10
            $0 = substr($0, 1, RSTART) value substr($0, RSTART + RLENGTH - 1)
        }
        { print }
    ' "$view" >"$work/shifted/xcor_tile_ff.lib"
    check shifted VIEW_LIB="$work/shifted/xcor_tile_ff.lib"
    if [ $status -eq 0 ] || [ "$(tail -n 1 "$log")" != "VIEW CHECK FAIL" ]; then
        judge shifted "the session did not fail"
    elif ! grep -q '^fail: s_x\[3\] input min: view - netlist' "$log"; then
        judge shifted "no failure names s_x[3]"
    else
        judge shifted ok
    fi
fi

# the view as built
check good
if [ $status -ne 0 ] || [ "$(tail -n 1 "$log")" != "VIEW CHECK PASS" ]; then
    judge good "the view as built fails: $(grep -m3 '^fail' "$log" | tr '\n' ' ')"
else
    grep '^compared' "$log"
    judge good ok
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
