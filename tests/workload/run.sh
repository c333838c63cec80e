#!/usr/bin/env bash
# Workload activity on a netlist
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: tests/workload/run.sh NETLIST OUT_DIR VCD"
    exit 2
fi
netlist=$1
out=$2
vcd=$3
shift 3
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
for file in "$netlist" "$models" tests/cases/workload.in.hex tests/cases/workload.out.hex; do
    [ -e "$file" ] || { echo "workload simulation: FAIL (missing $file)"; exit 1; }
done
mkdir -p "$out" "$(dirname "$vcd")"
start=$(date +%s)

# Generate the missing cell models with the scan simulation's generator
python3 -c 'import sys; sys.path.insert(0, "tests/scan"); import prepare; prepare.write_models(*sys.argv[1:])' \
    "$netlist" "$models" "$out/cells.v"

# Compile the bench around the netlist, with the window dump as a second top. The macro models
# go first, because the bench imports their fault package.
echo "compiling $netlist"
rm -f "$out/workload.vvp"
if ! iverilog -g2012 -o "$out/workload.vvp" -s nlm_tb -s workload_activity \
    sim/fakeram_256x128.v sim/fakeram7_64x28.v tests/nlm_tb.sv tests/workload/workload_activity.v \
    "$models"/asap7sc7p5t_*.v "$out/cells.v" "$netlist" > "$out/compile.log" 2>&1; then
    grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log" | head -20
    echo "workload simulation: FAIL (compilation)"
    exit 1
fi
echo "compiled in $(( $(date +%s) - start )) s"

# Run the workload case. The macro models' notes on an unknown ce_in before the reset arrives are left out.
partial=$vcd.partial
rm -f "$partial" "$vcd"
stdbuf -oL vvp -n "$out/workload.vvp" +test=workload +vcd="$partial" "$@" 2>&1 \
    | { grep --line-buffered -v "unknown ce_in" || true; } | tee "$out/workload.log"
echo "workload simulation took $(( $(date +%s) - start )) s"

# Pass only on the bench's own verdict
if grep -q "BENCH FAIL" "$out/workload.log" || ! grep -q "^BENCH PASS$" "$out/workload.log"; then
    rm -f "$partial"
    echo "workload simulation: FAIL (bench verdict)"
    exit 1
fi
if ! grep -q "^activity: window closed" "$out/workload.log" || [ ! -s "$partial" ]; then
    echo "workload simulation: FAIL (the run ended before the dump window closed)"
    exit 1
fi

# Cut the dump at $dumpoff, which would set every net to x at the end of the window
offset=$(grep -b -m1 '^\$dumpoff' "$partial" | cut -d: -f1)
if [ -n "$offset" ]; then
    truncate -s "$offset" "$partial"
fi
mv "$partial" "$vcd"
echo "wrote $vcd ($(du -h "$vcd" | cut -f1))"
echo "workload simulation: PASS"
