#!/bin/bash
# usage: flow/top/store_power.sh ROOT|NETLIST VCD
set -euo pipefail
fail() {
    echo "STORE POWER FAIL: $1"
    exit 1
}
[ $# -eq 2 ] || fail "usage: $0 ROOT|NETLIST VCD"

# a worktree gives its synthesized top; a netlist is measured with this worktree's tile view
if [ -d "$1" ]; then
    root=$(cd "$1" && pwd)
    netlist="$root/build/top/results/asap7/xcor_top/base/1_2_yosys.v"
else
    root=$(cd "$(dirname "$0")/../.." && pwd)
    netlist="$1"
fi
vcd="$2"
tile_liberty="${TILE_LIBERTY:-$root/build/tile/views/xcor_tile_tt.lib}"
for file in "$netlist" "$vcd" "$tile_liberty"; do
    [ -s "$file" ] || fail "no $file"
done

# the window is the trace's span, and the store loads once a solve, one dish a cycle
first=$(grep -m 1 '^#[0-9]' "$vcd" | tr -d '#')
last=$(tail -c 65536 "$vcd" | grep '^#[0-9]' | tail -n 1 | tr -d '#')
[ -n "$first" ] && [ -n "$last" ] && [ "$last" -gt "$first" ] || fail "no time span in $vcd"
window_cycles=$(( (last - first + 470) / 941 ))

nldm="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM"
liberty=""
for flavour in LVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        liberty+="$(ls "$nldm"/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*) "
    done
done
liberty+="$nldm/fakeram_256x64.lib $tile_liberty"

out="$root/build/power"
mkdir -p "$out"
env LIBERTY="$liberty" NETLIST="$netlist" VCD="$vcd" VCD_SCOPE="${VCD_SCOPE:-workload_window/bench/dut}" \
    WINDOW_CYCLES="$window_cycles" LOAD_CYCLES="${LOAD_CYCLES:-32}" \
    sta -no_init -no_splash -threads 2 -exit "$(dirname "$0")/store_power.tcl" > "$out/store_power.log" 2>&1 || true
grep -v '^Warning 1212' "$out/store_power.log" > "$out/store_power.rpt"
sed -n '/^TT /,$p' "$out/store_power.rpt"
grep -q '^STORE POWER DONE' "$out/store_power.rpt" || { tail -n 5 "$out/store_power.rpt"; exit 1; }
echo "report $out/store_power.rpt"
