#!/usr/bin/env bash
# A fault that changes only a comment, which scripts/bench_faults must report
# as missed
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${1:-build/bench_faults/harmless}
rm -rf "$work"
mkdir -p "$work/faults" "$work/a/rtl" "$work/b/rtl"

regs=$(python3 -c 'import json, sys; print([f for f in json.load(open(sys.argv[1]))["files"] if f.endswith("/fcm_regs.sv")][0])' "${DESIGN_JSON:-design.json}")
cp "$regs" "$work/a/rtl/fcm_regs.sv"
sed '1s/$/ (copy)/' "$regs" > "$work/b/rtl/fcm_regs.sv"
{
    printf 'Fault: a comment changed, nothing else\nTest: fold\nExpect: BENCH FAIL\n\n'
    (cd "$work" && diff -u a/rtl/fcm_regs.sv b/rtl/fcm_regs.sv || true)
} > "$work/faults/harmless.patch"

if BENCH_FAULTS_SOURCE=$work/faults BENCH_FAULTS_DIR=$work/run scripts/bench_faults > "$work/check.log" 2>&1; then
    cat "$work/check.log"
    echo "bench_faults_harmless: the fault check passed a copy that changes nothing"
    exit 1
fi
cat "$work/check.log"
grep -q '^bench_faults: harmless MISSED' "$work/check.log" \
    || { echo "bench_faults_harmless: the fault check failed for another reason"; exit 1; }
echo "bench_faults_harmless: the fault check reported the harmless copy as missed"
