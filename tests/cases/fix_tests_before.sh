#!/usr/bin/env bash
# Release 1.6's new tests on the RTL of releases 1.4 and 1.5, where both
# ISSUE_GAP tests must fail; the other two are run and their verdicts shown
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${1:-build/fix/tests_before}
rtl_design=${RTL_DESIGN_JSON:-ver/design.json}
bench_design=${BENCH_DESIGN_JSON:-fix/design.json}
limit=${TESTS_BEFORE_SECONDS:-300}

if [ -z "${SIM_COMMAND:-}" ]; then
    echo "fix_tests_before: FAIL, no simulator command in SIM_COMMAND"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

field() {
    python3 -c "import json, sys; value = json.load(open(sys.argv[1]))$2; print('\\n'.join(value) if isinstance(value, list) else value)" "$1"
}
mapfile -t sources < <(field "$rtl_design" '["files"]')
mapfile -t bench < <(field "$bench_design" '["bench"]["files"]')
bench_top=$(field "$bench_design" '["bench"]["top"]')
period=$(field "$bench_design" '["clocks"][0]["period_ns"]')
for file in "${sources[@]}" "${bench[@]}"; do
    [ -f "$file" ] || { echo "fix_tests_before: FAIL, $file is missing"; exit 1; }
done

# Kit models
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
mapfile -t macros < <(field "$rtl_design" '["macros"]')
for macro in "${macros[@]}"; do
    models+=("$kit/sg13g2_sram/verilog/$macro.v")
done

# Runs one list of tests and prints its verdict, which must be there
run() {
    local status=0
    timeout "$limit" $SIM_COMMAND "$bench_top" "${models[@]}" "${sources[@]}" "${bench[@]}" \
        +test="$2" +period_ns="$period" > "$work/$1.log" 2> "$work/$1.sim.log" || status=$?
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/$1.log" | tail -n 1 || true)
    if [ "$status" -eq 124 ]; then
        echo "fix_tests_before: FAIL, $2 stopped by the time-out after $limit s"
        exit 1
    elif [ -z "$verdict" ]; then
        tail -5 "$work/$1.sim.log"
        echo "fix_tests_before: FAIL, $2 ended without a verdict (log $work/$1.log)"
        exit 1
    fi
    echo "fix_tests_before: $2: $verdict"
}

# ISSUE_GAP with the stream empty is missed here, with the vectors in the
# cycles that the interface gives, and set when the FIFO holds more
run issue_gap_empty issue_gap_empty
grep -E '^(ERROR|issue_gap_empty:)' "$work/issue_gap_empty.log" || true
case $verdict in
    "BENCH FAIL"*) ;;
    *) echo "fix_tests_before: FAIL, issue_gap_empty passed on this RTL"; exit 1 ;;
esac
grep -qE 'stream empty behind vector 20: STATUS 00000000 in the state of cycle [0-9]+, the second cycle after the wait' "$work/issue_gap_empty.log" \
    || { echo "fix_tests_before: FAIL, no STATUS read from the second cycle after the wait without ISSUE_GAP"; exit 1; }
grep -qE 'stream empty behind vector 20: STATUS 00000001 after the pattern, expected 00000041' "$work/issue_gap_empty.log" \
    || { echo "fix_tests_before: FAIL, STATUS after the pattern is not the 00000001 of the fault"; exit 1; }
if grep -E '^ERROR' "$work/issue_gap_empty.log" | grep -qE 'FIFO|at pch_, expected'; then
    echo "fix_tests_before: FAIL, issue_gap_empty also failed on the FIFO cases or on the cycles at pch_"
    exit 1
fi

# After STACK_OVERFLOW the read from the second cycle after the wait with
# the stream empty misses ISSUE_GAP, and nothing else fails
run issue_gap_overflow issue_gap_overflow
grep -E '^(ERROR|issue_gap_overflow:)' "$work/issue_gap_overflow.log" || true
case $verdict in
    "BENCH FAIL"*) ;;
    *) echo "fix_tests_before: FAIL, issue_gap_overflow passed on this RTL"; exit 1 ;;
esac
missed='stream empty behind vector 135: STATUS 00000020 in the state of cycle [0-9]+, the second cycle after the wait in cycle [0-9]+, expected ISSUE_GAP 1'
grep -qE "^ERROR .*$missed" "$work/issue_gap_overflow.log" \
    || { echo "fix_tests_before: FAIL, no STATUS 00000020 from the second cycle after the wait with the stream empty"; exit 1; }
if grep -E '^ERROR' "$work/issue_gap_overflow.log" | grep -vqE "$missed"; then
    echo "fix_tests_before: FAIL, issue_gap_overflow also failed elsewhere than the empty-stream read"
    exit 1
fi

# The other new tests, reported without a verdict of this script
run others end_gap_clear,vec_reset_phases
grep -E '^(ERROR|end_gap_clear:|vec_reset_phases:)' "$work/others.log" || true

echo "fix_tests_before: issue_gap_empty and issue_gap_overflow fail on this RTL as the fault gives"
