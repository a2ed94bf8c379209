#!/usr/bin/env bash
# Slow Liberty view with one clock-to-output arc made 50 ps slower, which the port timing comparison must reject
set -euo pipefail
cd "$(dirname "$0")/../.."

liberty=${1:?slow Liberty view}
netlist_figures=${2:?figures of the routed netlist at slow}
netlist=${3:?routed netlist}
work=${PORT_TIMING_DIR:-build/views/port_timing/faults}
port=cfg_ack
rm -rf "$work"
mkdir -p "$work"

# Every delay of the port's clock-to-output tables, 50 ps later
awk -v port="$port" '
function later(line,   out) {
    out = ""
    while (match(line, /-?[0-9]+\.?[0-9]*(e-?[0-9]+)?/)) {
        out = out substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) + 0.050)
        line = substr(line, RSTART + RLENGTH)
    }
    return out line
}
/^ *pin\(/ { inside = index($0, "pin(\"" port "\")") > 0 }
inside && /cell_(rise|fall)\(/ { table = 1; print; next }
table && /^ *}/ { table = 0; changed++ }
table { $0 = later($0) }
{ print }
END { if (changed == 0) exit 1 }
' "$liberty" > "$work/slow_arc.lib" || { echo "port_timing_slow_arc: no clock-to-output table of $port in $liberty"; exit 1; }

PORT_TIMING_STEP=measure PORT_TIMING_DIR=$work PORT_TIMING_VIEW=liberty PORT_TIMING_CORNER=slow \
    PORT_TIMING_NETLIST=$netlist PORT_TIMING_LIBERTY=$work/slow_arc.lib \
    sta -no_init -no_splash -threads 1 -exit scripts/port_timing_compare.tcl > "$work/measure.log" 2>&1 \
    || { tail -20 "$work/measure.log"; exit 1; }
cp "$netlist_figures" "$work/netlist_slow.tsv"

status=0
PORT_TIMING_STEP=compare PORT_TIMING_DIR=$work PORT_TIMING_CORNERS=slow \
    sta -no_init -no_splash -threads 1 -exit scripts/port_timing_compare.tcl > "$work/compare.log" 2>&1 || status=$?
grep "^slow $port \|^port_timing:" "$work/compare.log" || tail -20 "$work/compare.log"
if [ "$status" -ne 1 ]; then
    echo "port_timing_slow_arc: the comparison ended with $status, not with a difference"
    exit 1
fi
for figure in output_late output_early; do
    grep -q "^slow $port $figure: " "$work/compare.log" \
        || { echo "port_timing_slow_arc: the comparison missed the slower $figure of $port"; exit 1; }
done
echo "port_timing_slow_arc: the comparison rejected the view with $port 50 ps slower"
