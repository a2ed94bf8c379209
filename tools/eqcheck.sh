#!/usr/bin/env bash
# Equivalence of a gate netlist of haro_fcm against the RTL, with eqcheck
set -euo pipefail

netlist=$1
work=$2
top=$3
stages=$4
macros=$5
shift 5
rtl_files=("$@")

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $macros; do
    libraries+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the resolved folder with its inputs one level below.
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Reference from the RTL
lib_words=()
for lib in "${libraries[@]}"; do
    lib_words+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_words[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl_files[@]}"

# Netlist without scan outputs
# The chains are not in the RTL, so scan_out becomes an inner net of the copy.
python3 - "$netlist" "$work/in/net.v" "$top" <<'EOF'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
ports = [p.strip() for p in header.group(1).split(",") if p.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit("no scan_out output in " + source)
open(target, "w").write(text)
EOF

# An x of the RTL (a read past the end of an array, say) may take any value in
# the netlist. The findings name each one, and only then is it a don't-care.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
    echo "eqcheck.sh: the reference holds x values, listed in $work/in/ref.findings, so they are don't-cares"
fi

hints=""
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
    hints="hints: ['in/stages']"
fi

lib_list=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_vec', 'clk_cfg']
control_rule: off
clock_gates: ${EQUIV_CLOCK_GATES:-as_cells}
constants: {scan_en: 0, scan_mode: 0}
reset: {rst_vec_n: 0, rst_cfg_n: 0}
reset_cycles: 4
$hints
threads: ${NUM_CORES:-4}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "eqcheck exit $status"
exit $status
