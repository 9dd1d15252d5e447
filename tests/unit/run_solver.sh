#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

build="${SOLVER_BUILD:-build/unit/solver}"
threads="${SOLVER_THREADS:-4}"
mkdir -p "$build"

rtl=(rtl/xcor_pkg.sv rtl/xcor_clock_gate.sv rtl/xcor_prefix_adder.sv rtl/xcor_booth_mul.sv rtl/xcor_shift_round.sv
     rtl/xcor_complex_mac.sv rtl/xcor_cordic.sv rtl/xcor_solver.sv)
models=(tests/models/ICGx1_ASAP7_75t_L.sv)

compile() {
    local top="$1"
    verilator --binary -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
        -Mdir "$build/$top" -o "$top" "${rtl[@]}" "${models[@]}" "tests/unit/$top.sv" > "$build/$top.log" 2>&1 \
        || { cat "$build/$top.log"; echo "FAIL compile $top"; exit 1; }
}

for top in xcor_shift_round_tb xcor_complex_mac_tb xcor_cordic_tb xcor_solver_tb; do
    compile "$top"
done

"$build/xcor_shift_round_tb/xcor_shift_round_tb" +case=tests/cases/solver_shift_round.hex
"$build/xcor_complex_mac_tb/xcor_complex_mac_tb" +seed=7
"$build/xcor_cordic_tb/xcor_cordic_tb" +case=tests/cases/solver_phasor.hex

# stall-free first, so the cycle counts show the plain iteration length
for case in tests/cases/solver_phases.hex tests/cases/solver_edges.hex; do
    "$build/xcor_solver_tb/xcor_solver_tb" +case="$case" +stall=0 +seed=1
    "$build/xcor_solver_tb/xcor_solver_tb" +case="$case" +stall=10 +seed=2
    "$build/xcor_solver_tb/xcor_solver_tb" +case="$case" +stall=50 +seed=3
done

echo "PASS solver unit benches"
