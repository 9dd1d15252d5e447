#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

# inputs as for make flat-timing at SS; an input set empty in the environment stays empty
top_netlist="${TOP_NETLIST-build/signoff/xcor_top/layout/final.v}"
top_spef="${TOP_SPEF-build/signoff/xcor_top/parasitics/SS.spef}"
tile_netlist="${TILE_NETLIST-build/signoff/xcor_tile/layout/final.v}"
tile_spef="${TILE_SPEF-build/signoff/xcor_tile/parasitics/SS.spef}"
top_reference="${TOP_REFERENCE_SDC-build/signoff/xcor_top/timing/func/SS/effective.sdc}"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

flat() {
    local name=$1
    shift
    env TOP_NETLIST="$top_netlist" TOP_SPEF="$top_spef" TILE_NETLIST="$tile_netlist" TILE_SPEF="$tile_spef" \
        TOP_REFERENCE_SDC="$top_reference" \
        CORNER=SS MODE=func "$@" sta -no_init -no_splash -threads 2 -exit flow/flat_timing.tcl >"$work/$name.log" 2>&1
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
        grep -v '^Warning 1212' "$log" | tail -n 20
    fi
}

# a missing input file fails at once
flat missing TILE_SPEF="$work/absent.spef"
if [ $status -eq 0 ] || [ "$(tail -n 1 "$log")" != "FLAT FAIL" ]; then
    judge missing "the session did not fail"
elif ! grep -q "^fail: TILE_SPEF '.*absent.spef' can't be read" "$log"; then
    judge missing "no failure names the missing file"
else
    judge missing ok
fi

# an SDC of the top's sign-off run without reference pins fails before any timing
grep -v -- '-reference_pin' "$top_reference" >"$work/unreferenced.sdc" 2>/dev/null
flat unreferenced TOP_REFERENCE_SDC="$work/unreferenced.sdc"
if [ $status -eq 0 ] || [ "$(tail -n 1 "$log")" != "FLAT FAIL" ]; then
    judge unreferenced "the session did not fail"
elif ! grep -q "^fail: TOP_REFERENCE_SDC names no reference pin of clk" "$log"; then
    judge unreferenced "no failure names the missing reference pin"
else
    judge unreferenced ok
fi

# a SPEF cut off halfway fails on the first tile that reads it
if [ ! -s "$tile_spef" ]; then
    judge truncated "no tile SPEF at $tile_spef to cut"
else
    head -c $(($(stat -c %s "$tile_spef") / 2)) "$tile_spef" >"$work/truncated.spef"
    flat truncated TILE_SPEF="$work/truncated.spef"
    if [ $status -eq 0 ] || [ "$(tail -n 1 "$log")" != "FLAT FAIL" ]; then
        judge truncated "the session did not fail"
    elif ! grep -Eq '^fail: (read_spef -path g_tile\[0\]\.u_tile|g_tile\[[0-9]+\]\.u_tile: [0-9]+ nets not)' "$log"; then
        judge truncated "no failure names the tile's SPEF or its nets"
    else
        judge truncated ok
    fi
fi

# good inputs are read and annotated in full; slack, and a top left without parasitics, may still fail it
flat good
# the annotation table: level, nets, annotated, unannotated, partial
short=$(awk '/^level +nets/, /^annotated nets/ { if (NF == 5 && $1 != "level" && ($4 != 0 || $5 != 0)) print $1 }' "$log")
if [ -z "$top_spef" ]; then
    short=$(echo "$short" | grep '^g_tile')
fi
other=$(grep '^fail: ' "$log" | grep -v -e 'WNS .* ps at SS$' -e '^fail: no top parasitics given')
if [ "$(grep -c '^g_tile\[[0-9]*\]\.u_tile ' "$log")" -lt 24 ]; then
    judge good "no annotation table and latency table for all twelve tiles"
elif [ -n "$short" ]; then
    judge good "nets without parasitics in: $(echo $short)"
elif [ -n "$other" ]; then
    judge good "$other"
elif ! grep -q '^setup WNS' "$log" || ! grep -q '^hold WNS' "$log" \
        || ! grep -q '^worst hold path inside a tile' "$log"; then
    judge good "the timing reports are incomplete"
elif [ $status -eq 0 ] && grep -q '^fail: ' "$log"; then
    judge good "the session passed with failures listed"
else
    grep -E '^(annotated nets|setup WNS|hold WNS|session)' "$log"
    judge good ok
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
