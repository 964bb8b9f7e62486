#!/bin/bash
# Four-state reset check in Icarus
set -uo pipefail
cd "$(dirname "$0")/.."

cases=(together core_first apb_first apb_then_core core_then_apb core_again apb_again)

# Read the options
fault=""
while [ $# -gt 0 ]; do
    case "$1" in
        --fault)
            if [ $# -lt 2 ]; then
                echo "four_state: cannot run: --fault needs a name"
                exit 1
            fi
            fault=$2
            shift 2
            ;;
        *)
            echo "four_state: cannot run: unknown option $1"
            exit 1
            ;;
    esac
done
if [ -n "$fault" ] && [ "$fault" != long-reset ]; then
    echo "four_state: cannot run: unknown fault '$fault' (long-reset is the only one)"
    exit 1
fi

out=build/fourstate${fault:+_fault}
rm -rf "$out"
mkdir -p "$out/rtl"

for tool in iverilog vvp python3 timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "four_state: cannot run: $tool not found"
        exit 1
    fi
done

# Copy the RTL
mapfile -t files < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
if [ "${#files[@]}" -eq 0 ]; then
    echo "four_state: cannot run: no RTL files in design.json"
    exit 1
fi
sources=()
for file in "${files[@]}"; do
    cp "$file" "$out/rtl/" || { echo "four_state: cannot run: $file missing"; exit 1; }
    sources+=("$out/rtl/$(basename "$file")")
done

# Plant the fault in the copy: the core reset asserts only after rst_n has been low for 41 cycles
if [ "$fault" = long-reset ]; then
    echo "four_state: planting long-reset, a core reset that needs rst_n low for 41 clk cycles"
    sed -e 's/^module prc_reset (/module prc_reset_long (/' \
        -e 's/^  logic hold_q;/  logic hold_q;\n  logic [5:0] low_count;/' \
        -e "s/^    hold_q <= port_q;/    low_count <= port_q ? 6'd0 : low_count + 6'(low_count != 6'd63);\n    hold_q <= port_q | (low_count < 6'd40);/" \
        rtl/prc_reset.sv > "$out/rtl/prc_reset_long.sv"
    sed -i 's/^  prc_reset u_core_reset (/  prc_reset_long u_core_reset (/' "$out/rtl/jackdaw_prc.sv"
    if ! grep -q '^module prc_reset_long (' "$out/rtl/prc_reset_long.sv" \
        || ! grep -q '^  logic \[5:0\] low_count;' "$out/rtl/prc_reset_long.sv" \
        || ! grep -q "low_count < 6'd40" "$out/rtl/prc_reset_long.sv" \
        || ! grep -q '^  prc_reset_long u_core_reset (' "$out/rtl/jackdaw_prc.sv"; then
        echo "four_state: cannot run: the fault was not planted"
        exit 1
    fi
    sources+=("$out/rtl/prc_reset_long.sv")
fi

# Build with the SRAM and clock-gate models
echo "four_state: building"
if ! iverilog -g2012 -o "$out/sim" -s jackdaw_prc_fourstate_tb "${sources[@]}" tb/models/*.sv \
    tests/fourstate/jackdaw_prc_fourstate_tb.sv > "$out/build.log" 2>&1; then
    cat "$out/build.log"
    echo "four_state: cannot run: build failed"
    exit 1
fi

# Run each case from power-up and judge it by its own lines
failed=()
clk_cycles=0
pclk_cycles=0
reads=0
unknown=0
summary='^fourstate: [a-z_]+: ([0-9]+) clk cycles, ([0-9]+) pclk cycles and ([0-9]+) reads checked, ([0-9]+) unknown$'
for name in "${cases[@]}"; do
    log="$out/$name.log"
    echo "four_state: running $name"
    timeout 60 vvp -n "$out/sim" +case="$name" 2>&1 | tee "$log"
    status=${PIPESTATUS[0]}
    if [ "$status" -eq 124 ]; then
        echo "four_state: cannot run: $name timed out after 60 s"
        failed+=("$name")
        continue
    elif [ "$status" -ne 0 ]; then
        echo "four_state: cannot run: $name ended with status $status"
        failed+=("$name")
        continue
    fi
    stray=$(grep -v -E '^fourstate: |^FOURSTATE (PASS|FAIL)$|: \$finish called at [0-9]+ \(1ps\)$' "$log" | head -1)
    line=$(grep -E "^fourstate: $name: " "$log" | tail -1)
    if [ -n "$stray" ]; then
        echo "four_state: cannot run: $name printed an unexpected line: $stray"
        failed+=("$name")
    elif ! [[ $line =~ $summary ]]; then
        echo "four_state: cannot run: $name gave no summary"
        failed+=("$name")
    else
        clk_cycles=$((clk_cycles + BASH_REMATCH[1]))
        pclk_cycles=$((pclk_cycles + BASH_REMATCH[2]))
        reads=$((reads + BASH_REMATCH[3]))
        unknown=$((unknown + BASH_REMATCH[4]))
        if [ "$(grep -c '^FOURSTATE PASS$' "$log")" != 1 ] || grep -q '^FOURSTATE FAIL$' "$log"; then
            failed+=("$name")
        fi
    fi
done

# Report the totals
echo "four_state: ${#cases[@]} cases, $clk_cycles clk cycles, $pclk_cycles pclk cycles and $reads reads checked," \
    "$unknown unknown"
if [ "${#failed[@]}" -eq 0 ]; then
    echo "four_state: passed"
else
    echo "four_state: FAILED in ${failed[*]}"
    exit 1
fi
