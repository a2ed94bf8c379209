#!/usr/bin/env bash
# RTL copy whose register-port agent leaves cfg_ack out of its reset, which
# the reset check must reject
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${1:-build/reset_xcheck/faults}
rm -rf "$work"
mkdir -p "$work/rtl"

mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-design.json}")
copies=()
for file in "${files[@]}"; do
    cp "$file" "$work/rtl/"
    copies+=("$work/rtl/$(basename "$file")")
done

# The first clear of cfg_ack is the one in the agent's reset branch
sed -i '0,/cfg_ack <= 1.b0;/{//d}' "$work/rtl/fcm_cfg_port.sv"
if cmp -s rtl/fcm_cfg_port.sv "$work/rtl/fcm_cfg_port.sv"; then
    echo "reset_xcheck_ack_unreset: the fault did not apply"
    exit 1
fi

if RESET_XCHECK_DIR=$work/run scripts/reset_xcheck ack_unreset "${copies[@]}" > "$work/check.log" 2>&1; then
    cat "$work/check.log"
    echo "reset_xcheck_ack_unreset: the reset check passed an unknown cfg_ack"
    exit 1
fi
cat "$work/check.log"
grep -q 'cfg_ack=x' "$work/check.log" || { echo "reset_xcheck_ack_unreset: the check failed without naming cfg_ack"; exit 1; }
echo "reset_xcheck_ack_unreset: the reset check rejected the unknown cfg_ack"
