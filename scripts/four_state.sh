#!/bin/bash
# Four-state reset check in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/fourstate
rm -rf "$out"
mkdir -p "$out/rtl"

# Copy the RTL
mapfile -t files < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
sources=()
for file in "${files[@]}"; do
    cp "$file" "$out/rtl/"
    sources+=("$out/rtl/$(basename "$file")")
done

# Build with the SRAM and clock-gate models
echo "four_state: building"
iverilog -g2012 -o "$out/sim" -s jackdaw_prc_fourstate_tb "${sources[@]}" tb/models/*.sv \
    tests/fourstate/jackdaw_prc_fourstate_tb.sv > "$out/build.log" 2>&1 || {
    cat "$out/build.log"
    echo "four_state: build failed"
    exit 1
}

# Run and judge by the last line
echo "four_state: running"
timeout 120 vvp -n "$out/sim" | tee "$out/run.log"
if [ "$(grep -c '^FOURSTATE PASS$' "$out/run.log")" = 1 ] && ! grep -q '^FOURSTATE FAIL' "$out/run.log"; then
    echo "four_state: passed"
else
    echo "four_state: FAILED"
    exit 1
fi
