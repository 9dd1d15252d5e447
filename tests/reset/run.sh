#!/bin/bash
# rst_n in the middle of a gain sequence at the ports of xcor_top (tests/reset/xcor_top_reset_tb.sv),
# run on the RTL, where it must pass, and on copies of the RTL with one-line faults, where it must fail:
# one fault for each of the bench's checks (gain_valid, in_ready, the GAIN reads); the runs go side by side
set -uo pipefail
cd "$(dirname "$0")/../.."

build="${RESET_BUILD:-build/reset}"
rm -rf "$build"
mkdir -p "$build"

models="tests/models/ICGx1_ASAP7_75t_L.sv tests/models/fakeram_256x64.sv"
bench=tests/reset/xcor_top_reset_tb.sv
failures=0

# run_bench NAME RTL_DIR: builds and runs the bench on the RTL in RTL_DIR, prints its verdict line,
# returns 0 on RESET PASS, 1 on RESET FAIL and 2 when no verdict came (build error, crash, time-out)
run_bench() {
    local name="$1" rtl="$2"
    local rest
    rest=$(ls "$rtl"/*.sv | grep -v '/xcor_pkg\.sv$' | tr '\n' ' ')
    # the rtl's concurrent assertions are skipped, Icarus supports only immediate ones
    if ! iverilog -g2012 -gsupported-assertions -I tests/common -o "$build/$name.vvp" -s xcor_top_reset_tb \
            "$rtl/xcor_pkg.sv" $rest $models "$bench" > "$build/$name.build.log" 2>&1; then
        grep -v "constant selects in always_\* processes" "$build/$name.build.log" | head -20
        echo "$name: build error"
        return 2
    fi
    timeout 600 vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1
    grep "^reset top" "$build/$name.log"
    if grep -q "^RESET PASS" "$build/$name.log"; then
        grep "^RESET PASS" "$build/$name.log"
        return 0
    elif grep -q "^RESET FAIL" "$build/$name.log"; then
        grep "^RESET FAIL" "$build/$name.log"
        return 1
    fi
    echo "$name: no verdict from the simulation"
    return 2
}

# mutant NAME FILE OLD NEW: copies the RTL, replaces the one line of FILE that reads OLD (leading
# blanks kept) with NEW, and expects the bench to fail on it
mutant() {
    local name="$1" file="$2" old="$3" new="$4"
    local dir="$build/$name/rtl"
    mkdir -p "$dir"
    cp rtl/*.sv "$dir/"
    local count
    count=$(grep -cxF -- "$old" "$dir/$file" || true)
    if [ "$count" != 1 ]; then
        echo "FAIL mutant $name: '$old' found $count times in rtl/$file, expected once"
        failures=$((failures + 1))
        return
    fi
    OLD="$old" NEW="$new" python3 - "$dir/$file" <<'PY'
import os, sys
path = sys.argv[1]
lines = open(path).read().split("\n")
lines = [os.environ["NEW"] if line == os.environ["OLD"] else line for line in lines]
open(path, "w").write("\n".join(lines))
PY
    if cmp -s "rtl/$file" "$dir/$file"; then
        echo "FAIL mutant $name: the copy of rtl/$file is unchanged"
        failures=$((failures + 1))
        return
    fi
    run_bench "$name" "$build/$name/rtl"
    case $? in
        1) echo "PASS mutant $name: the bench fails on it" ;;
        0) echo "FAIL mutant $name: the bench passes on it"; failures=$((failures + 1)) ;;
        *) echo "FAIL mutant $name: the bench gave no verdict"; failures=$((failures + 1)) ;;
    esac
}

# each run in the background writes its verdict to a file of its own
( run_bench rtl rtl
  case $? in
      0) echo "PASS xcor_top reset bench on the RTL" ;;
      *) echo "FAIL xcor_top reset bench on the RTL" ;;
  esac ) > "$build/rtl.verdict" 2>&1 &
jobs_started=("rtl")

# the solver's gain_valid without its reset: stays high through rst_n when a gain sequence is cut
( mutant solver_gain_valid_reset xcor_solver.sv "      gain_valid <= 1'b0;" "      ;" ) \
    > "$build/solver_gain_valid_reset.verdict" 2>&1 &
jobs_started+=("solver_gain_valid_reset")
# the result store's load bits without their reset: GAIN(d) reads the old word after rst_n
( mutant solver_result_loaded_reset xcor_solver.sv "      result_loaded <= '0;" "      ;" ) \
    > "$build/solver_result_loaded_reset.verdict" 2>&1 &
jobs_started+=("solver_result_loaded_reset")
# the slot frame reset to slot 1: in_ready first rises one edge early
( mutant ingest_frame_reset xcor_ingest.sv "      phase <= '0;" "      phase <= 1;" ) \
    > "$build/ingest_frame_reset.verdict" 2>&1 &
jobs_started+=("ingest_frame_reset")

wait
for name in "${jobs_started[@]}"; do
    cat "$build/$name.verdict"
    grep -q "^PASS \(xcor_top reset bench on the RTL\|mutant $name: the bench fails on it\)$" "$build/$name.verdict" \
        || failures=$((failures + 1))
done

echo "$failures of ${#jobs_started[@]} runs failed"
exit $((failures > 0))
