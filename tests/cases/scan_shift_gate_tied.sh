#!/usr/bin/env bash
# Scan shift on a netlist copy whose first clock gate has its test enable tied low, which must fail
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:?routed netlist}
chain_log=${2:?chain log}
work=${3:-build/scan_shift/faults}
mkdir -p "$work"

# The gate then passes the clock only when its functional enable happens
# to be set, so the registers behind it miss shift edges.
copy=$work/gate_tied.v
awk '
    !done && $1 == "sg13g2_slgcp_1" { inside = 1; gate = $2 }
    inside && !done && /\.SCE\(/ {
        sub(/\.SCE\([^)]*\)/, ".SCE(1'"'"'b0)")
        done = 1
    }
    inside && /\);/ { inside = 0 }
    { print }
    END {
        if (!done) { exit 1 }
        print "gate " gate > "/dev/stderr"
    }
' "$netlist" > "$copy" 2> "$work/gate.txt" || { echo "scan_shift_gate_tied: no clock gate with an SCE pin in $netlist"; exit 1; }
echo "scan_shift_gate_tied: SCE of $(sed -n 's/^gate //p' "$work/gate.txt") tied low in $copy"

status=0
SCAN_SHIFT_DIR=$work scripts/scan_shift "$copy" "$chain_log" > "$work/check.log" 2>&1 || status=$?
grep 'scan_shift:' "$work/check.log" | head -12 || true
if [ "$status" -eq 0 ]; then
    echo "scan_shift_gate_tied: the shift check passed a gate that never opens for scan"
    exit 1
fi
if ! grep -q 'scan_shift: FAIL, [0-9]* errors' "$work/check.log" \
    || ! grep -Eq '^scan_shift: chain [0-9]+ (bit [0-9]+ came out wrong|passes nothing|holds [0-9]+ registers)' "$work/check.log"; then
    echo "scan_shift_gate_tied: the shift check ended with $status before its verdict"
    exit 1
fi
echo "scan_shift_gate_tied: the shift check failed on the tied gate"
