#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

netlist=$1
description=$2
out=$3
vcd=${4:-$out/shift.vcd}
shift $(( $# < 4 ? $# : 4 ))
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
for file in "$netlist" "$description" "$models"; do
    [ -e "$file" ] || { echo "scan shift simulation: FAIL (missing $file)"; exit 1; }
done
mkdir -p "$out"
start=$(date +%s)

# Generate the missing cell models and the chain tables
python3 tests/scan/prepare.py --netlist "$netlist" --description "$description" --models "$models" --out "$out"

# Compile the netlist with the kit's cell models in place and the project's macro models.
# The kit models' edge-sensitive ifnone paths only draw a notice from Icarus.
echo "compiling $netlist"
rm -f "$out/scan_shift.vvp"
if ! iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -I "$out" \
    tests/scan/scan_shift_tb.v "$models"/asap7sc7p5t_*.v "$out/cells.v" \
    sim/fakeram_256x128.v sim/fakeram7_64x28.v "$netlist" > "$out/compile.log" 2>&1; then
    grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log" | head -20
    echo "scan shift simulation: FAIL (compilation)"
    exit 1
fi
echo "compiled in $(( $(date +%s) - start )) s"

# Run, and pass only on the testbench's own verdict
stdbuf -oL vvp -n "$out/scan_shift.vvp" +vcd="$vcd" +description="$description" "$@" | tee "$out/scan_shift.log"
echo "scan shift simulation took $(( $(date +%s) - start )) s"
grep -q "^scan shift simulation: PASS" "$out/scan_shift.log"

# Cut the dump at $dumpoff, which would set every net to x at the end of the window
if [ -s "$vcd" ]; then
    offset=$(grep -b -m1 '^\$dumpoff' "$vcd" | cut -d: -f1 || true)
    if [ -n "$offset" ]; then
        truncate -s "$offset" "$vcd"
    fi
fi
