#!/usr/bin/env bash
# RTL copy whose pin 8 fail counter stops at 0xFFF000 (control mutant 105),
# which counter_top must reject
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${1:-build/counter_top/mutant_105}
rm -rf "$work"
mkdir -p "$work/rtl"

mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-design.json}")
copies=()
for file in "${files[@]}"; do
    cp "$file" "$work/rtl/"
    copies+=("$work/rtl/$(basename "$file")")
done

# The hold term of pin 8 no longer waits for the low half
sed -i "s/!(low_full\[p\] && count_high/!((p == 8 ? 1'b1 : low_full[p]) \&\& count_high/" "$work/rtl/fcm_bitmap.sv"
if cmp -s rtl/fcm_bitmap.sv "$work/rtl/fcm_bitmap.sv"; then
    echo "counter_top_mutant_105: the fault did not apply"
    exit 1
fi
diff rtl/fcm_bitmap.sv "$work/rtl/fcm_bitmap.sv" || true

if COUNTER_TOP_DIR=$work/run scripts/counter_top "${copies[@]}" > "$work/check.log" 2>&1; then
    cat "$work/check.log"
    echo "counter_top_mutant_105: counter_top passed a counter that stops at 0xFFF000"
    exit 1
fi
cat "$work/check.log"
grep -q '^BENCH FAIL' "$work/run/run.log" || { echo "counter_top_mutant_105: the run failed without a bench verdict"; exit 1; }
grep -q 'register 028 reads 00fff000' "$work/run/run.log" \
    || { echo "counter_top_mutant_105: the run failed without naming FAIL_COUNT[8]"; exit 1; }
echo "counter_top_mutant_105: counter_top rejected the counter that stops at 0xFFF000"
