#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

# inputs as for make top-view-check at FF, and write_timing_model's own model before the correction
netlist="${TOP_NETLIST-build/signoff/xcor_top/layout/final.v}"
spef="${TOP_SPEF-build/signoff/xcor_top/parasitics/FF.spef}"
view="${VIEW_LIB-build/views/xcor_top/xcor_top_ff.lib}"
raw="${RAW_LIB-build/views/work/logs/asap7/xcor_top/base/xcor_top_ff.raw.lib}"
tile="${TILE_LIB-build/views/xcor_tile/xcor_tile_ff.lib}"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

check() {
    local name=$1
    shift
    env CORNER=ff TOP_NETLIST="$netlist" TOP_SPEF="$spef" VIEW_LIB="$view" TILE_LIB="$tile" \
        VIEW_CHECK_WORK="$work/$name" "$@" \
        sta -no_init -no_splash -threads 2 -exit flow/top/view_check.tcl >"$work/$name.log" 2>&1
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

# a missing model fails at once
check missing VIEW_LIB="$work/absent.lib"
if [ $status -eq 0 ] || [ "$(tail -n 1 "$log")" != "VIEW CHECK FAIL" ]; then
    judge missing "the session did not fail"
elif ! grep -q "^fail: VIEW_LIB '.*absent.lib' can't be read" "$log"; then
    judge missing "no failure names the missing model"
else
    judge missing ok
fi

# a model whose hold checks on in_data[3] are 10 ps too low fails on that port
if [ ! -s "$view" ]; then
    log=/dev/null
    judge shifted "no model at $view to change"
else
    awk '
        /pin\("/ { port = /pin\("in_data\[3\]"\)/; hold = 0 }
        /timing_type/ { hold = port && /hold_rising/ }
        hold && /values\("/ {
            match($0, /"[-0-9.]+"/)
            value = substr($0, RSTART + 1, RLENGTH - 2) - 10
            $0 = substr($0, 1, RSTART) value substr($0, RSTART + RLENGTH - 1)
        }
        { print }
    ' "$view" >"$work/shifted.lib"
    check shifted VIEW_LIB="$work/shifted.lib"
    if cmp -s "$view" "$work/shifted.lib"; then
        judge shifted "the model has no hold check on in_data[3] to change"
    elif [ $status -eq 0 ] || [ "$(tail -n 1 "$log")" != "VIEW CHECK FAIL" ]; then
        judge shifted "the session did not fail"
    elif ! grep -q '^fail: in_data\[3\] input min: model - netlist' "$log"; then
        judge shifted "no failure names in_data[3]"
    elif [ "$(grep '^fail: .* over ' "$log" | sort -u | wc -l)" -ne 1 ]; then
        judge shifted "other ports failed too: $(grep -m3 '^fail' "$log" | tr '\n' ' ')"
    else
        judge shifted ok
    fi
fi

# write_timing_model's own model, before the writer corrects it
if [ ! -s "$raw" ]; then
    log=/dev/null
    judge raw "no uncorrected model at $raw"
else
    check raw VIEW_LIB="$raw"
    if [ $status -eq 0 ] || [ "$(tail -n 1 "$log")" != "VIEW CHECK FAIL" ]; then
        judge raw "the session did not fail"
    elif ! grep -q '^fail: .* over ' "$log"; then
        judge raw "no port failed on its figure: $(grep -m3 '^fail' "$log" | tr '\n' ' ')"
    else
        grep '^compared' "$log"
        judge raw ok
    fi
fi

# the model as built
check good
if [ $status -ne 0 ] || [ "$(tail -n 1 "$log")" != "VIEW CHECK PASS" ]; then
    judge good "the model as built fails: $(grep -m3 '^fail' "$log" | tr '\n' ' ')"
else
    grep '^compared' "$log"
    judge good ok
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
