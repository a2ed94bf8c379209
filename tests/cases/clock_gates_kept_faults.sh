#!/usr/bin/env bash
# A netlist with one clock gate deleted and one register taken off another
# gate, which scripts/clock_gates_kept.py must reject by naming both
set -euo pipefail
cd "$(dirname "$0")/../.."

before=$1
after=$2
work=$3
mkdir -p "$work"

python3 - "$after" "$work/faults.v" <<'PYTHON'
import re, sys
sys.path.insert(0, "scripts")
from clock_gates_kept import read_netlist, GATE_CELL, BUFFER_CELL

text = open(sys.argv[1]).read()
cells = read_netlist(sys.argv[1])
gates = sorted(name for name, (cell, pins) in cells.items() if GATE_CELL.match(cell))
deleted, other = gates[0], gates[1]

# a register below the second gate, through its clock buffers
net = cells[other][1]["GCLK"]
register = None
while register is None:
    loads = [(name, cell, pins) for name, (cell, pins) in cells.items() if net in pins.values()]
    registers = [name for name, cell, pins in loads if pins.get("CLK") == net]
    buffers = [pins for name, cell, pins in loads if BUFFER_CELL.match(cell) and pins.get("A") == net]
    if registers:
        register = registers[0]
    elif buffers:
        net = buffers[0].get("X", buffers[0].get("Y"))
    else:
        sys.exit("clock_gates_kept_faults: the second gate clocks no register")

escaped = re.escape(register)
instance = re.search(r"^ \S+ \\?" + escaped + r"\s*\(.*?\);\n", text, re.S | re.M)
moved = re.sub(r"\.CLK\(\s*" + re.escape(net) + r"\s*\)", ".CLK(clk_vec)", instance.group(0))
text = text[:instance.start()] + moved + text[instance.end():]
gate = re.search(r"^ \S+ \\?" + re.escape(deleted) + r"\s*\(.*?\);\n", text, re.S | re.M)
text = text[:gate.start()] + text[gate.end():]
open(sys.argv[2], "w").write(text)
print(f"fault: deleted {deleted}, moved {register} from below {other} to clk_vec")
PYTHON

if python3 scripts/clock_gates_kept.py --before "$before" --after "$work/faults.v" > "$work/faults.log"; then
    cat "$work/faults.log"
    echo "clock_gates_kept_faults: the check passed a netlist with a gate deleted"
    exit 1
fi
cat "$work/faults.log"
grep -q '^clock_gates_kept:   .* is gone$' "$work/faults.log" \
    || { echo "clock_gates_kept_faults: the deleted gate was not named"; exit 1; }
grep -q '^clock_gates_kept:   .* clocks [0-9]* registers, against [0-9]*$' "$work/faults.log" \
    || { echo "clock_gates_kept_faults: the gate that lost a register was not named"; exit 1; }
echo "clock_gates_kept_faults: the check named the deleted gate and the gate that lost a register"
