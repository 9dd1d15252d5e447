#!/bin/bash
# usage: flow/top/workload_vcd.sh [ROOT] [NETLIST]
set -euo pipefail
root=$(cd "${1:-.}" && pwd)
netlist=$(realpath -e "${2:-$root/build/top/results/asap7/xcor_top/base/1_2_yosys.v}")
work="$root/build/power/sim"
mkdir -p "$work"
cd "$root"

# cell models from the typical libraries; the clock gate has no function in Liberty and has its own model
nldm="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM"
read_libraries=""
for flavour in LVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        read_libraries+="read_liberty -ignore_miss_func $(ls "$nldm"/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*); "
    done
done
yosys -q -l "$work/cells.log" -p "$read_libraries write_verilog -noattr $work/cells.v" > /dev/null

# only the netlist and the SRAM pins are traced: the tiles are macros there, and the bench's real
# variables stop OpenSTA's trace reader
cat > "$work/trace.vlt" <<'EOF'
`verilator_config
tracing_off -file "*/rtl/xcor_cell.sv"
tracing_off -file "*/rtl/xcor_tile.sv"
tracing_off -scope "workload_window*"
tracing_on -scope "workload_window.bench.dut*"
EOF

# netlist names start with an underscore, which verilator leaves out of the trace by default
sources="$work/cells.v $root/tests/models/ICGx1_ASAP7_75t_L.sv $root/tests/models/fakeram_256x64.sv
    $root/rtl/xcor_pkg.sv $root/rtl/xcor_clock_gate.sv $root/rtl/xcor_cell.sv $root/rtl/xcor_tile.sv
    $netlist $root/tb/xcor_top_tb.sv $root/flow/top/workload_window.sv"
rm -rf "$work/obj"
verilator --binary --timing --trace-vcd --trace-underscore -j 2 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style --top-module workload_window \
    -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
    --Mdir "$work/obj" -o workload "$work/trace.vlt" $sources > "$work/build.log" 2>&1 \
    || { grep -m 10 '%Error' "$work/build.log"; echo "FAIL build, see $work/build.log"; exit 1; }

# the whole workload must pass on this netlist before its activity is taken
"$work/obj/workload" +test=workload > "$work/bench.log" 2>&1 || true
grep -q '^BENCH PASS' "$work/bench.log" || { tail -5 "$work/bench.log"; echo "FAIL workload bench"; exit 1; }

rm -f "$work/workload.vcd"
"$work/obj/workload" +test=workload +vcd="$work/workload.vcd" > "$work/window.log" 2>&1 || true
grep '^window' "$work/window.log" || { tail -5 "$work/window.log"; echo "FAIL no window in the workload"; exit 1; }
[ -s "$work/workload.vcd" ] || { echo "FAIL no trace in $work/workload.vcd"; exit 1; }
echo "netlist $netlist"
echo "trace $work/workload.vcd"
