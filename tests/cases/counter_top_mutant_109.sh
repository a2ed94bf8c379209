#!/usr/bin/env bash
# RTL copy whose pin 8 fail counter stops at 0xFFF000 (control mutant 109 of
# release 1.3, 106 of release 1.2 and 105 of release 1.1), which counter_top
# must reject
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${1:-build/counter_top/mutant_109}
rm -rf "$work"
mkdir -p "$work/rtl"

mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-design.json}")
copies=()
for file in "${files[@]}"; do
    cp "$file" "$work/rtl/"
    copies+=("$work/rtl/$(basename "$file")")
done

# The hold term of pin 8 no longer waits for the low half
cp "$work/rtl/fcm_bitmap.sv" "$work/fcm_bitmap.sv.clean"
if ! patch -p1 -d "$work" --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch < tests/cases/mutant_109.patch; then
    echo "counter_top_mutant_109: the fault did not apply"
    exit 1
fi
diff "$work/fcm_bitmap.sv.clean" "$work/rtl/fcm_bitmap.sv" || true

if COUNTER_TOP_DIR=$work/run scripts/counter_top "${copies[@]}" > "$work/check.log" 2>&1; then
    cat "$work/check.log"
    echo "counter_top_mutant_109: counter_top passed a counter that stops at 0xFFF000"
    exit 1
fi
cat "$work/check.log"
grep -q '^BENCH FAIL' "$work/run/run.log" || { echo "counter_top_mutant_109: the run failed without a bench verdict"; exit 1; }
grep -q 'register 028 reads 00fff000' "$work/run/run.log" \
    || { echo "counter_top_mutant_109: the run failed without naming FAIL_COUNT[8]"; exit 1; }
echo "counter_top_mutant_109: counter_top rejected the counter that stops at 0xFFF000"
