#!/usr/bin/env bash
# Clock latency check with limits far below any real tree, which it must fail
set -euo pipefail
cd "$(dirname "$0")/../.."

layout=${1:-build/final/haro_fcm.def}
work=${2:-build/clock_latency/faults}
read -r -a runner <<< "${LAYOUT_TCL:-openroad -no_init -no_splash -exit}"
mkdir -p "$work"

status=0
CLOCK_LATENCY_LAYOUT=$layout CLOCK_LATENCY_DIR=$work CLOCK_INSERTION_LIMIT=0.05 CLOCK_SKEW_LIMIT=0.001 \
    "${runner[@]}" scripts/clock_latency.tcl > "$work/check.log" 2>&1 || status=$?
grep '^clock_latency:' "$work/check.log" || tail -20 "$work/check.log"
if [ "$status" -ne 1 ]; then
    echo "clock_latency_tight: the check ended with $status, not with the failure of a limit"
    exit 1
fi
for limit in "insertion delay at slow" "skew at slow" "insertion delay at fast" "skew at fast"; do
    grep -q "^clock_latency: FAIL, $limit is over its limit" "$work/check.log" \
        || { echo "clock_latency_tight: the check missed the $limit"; exit 1; }
done
echo "clock_latency_tight: the check failed every limit set below the tree"
