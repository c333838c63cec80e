#!/usr/bin/env bash
# MBIST simulation through the TAP
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: tests/mbist/run.sh NETLIST OUT_DIR [+first=N] [+last=N] [+no_reset_cases]"
    exit 2
fi
netlist=$1
out=$2
shift 2
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
for file in "$netlist" "$models"; do
    [ -e "$file" ] || { echo "mbist simulation: FAIL (missing $file)"; exit 1; }
done
mkdir -p "$out"
start=$(date +%s)

# Generate the missing cell models with the scan simulation's generator. The simulation is
# zero-delay, since Icarus leaves the kit models' specify blocks out, apart from the 20 ps that
# the generated flop models add at their outputs.
python3 -c 'import sys; sys.path.insert(0, "tests/scan"); import prepare; prepare.write_models(*sys.argv[1:])' \
    "$netlist" "$models" "$out/cells.v"

# Compile the bench around the netlist. The macro models go first, because the bench imports their
# fault package.
echo "compiling $netlist"
rm -f "$out/mbist.vvp"
if ! iverilog -g2012 -o "$out/mbist.vvp" -s mbist_tb \
    sim/fakeram_256x128.v sim/fakeram7_64x28.v tests/mbist/mbist_tb.v \
    "$models"/asap7sc7p5t_*.v "$out/cells.v" "$netlist" > "$out/compile.log" 2>&1; then
    grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log" | head -20
    echo "mbist simulation: FAIL (compilation)"
    exit 1
fi
echo "compiled in $(( $(date +%s) - start )) s"

# Run the cases given, or else all of them in two halves side by side. The macro models' notes on
# an unknown ce_in before the reset arrives are left out.
if [ $# -gt 0 ]; then
    parts=("$*")
else
    parts=("+last=7 +no_reset_cases" "+first=8")
fi
index=0
for part in "${parts[@]}"; do
    index=$((index + 1))
    echo "part $index: $part"
    # shellcheck disable=SC2086
    stdbuf -oL vvp -n "$out/mbist.vvp" $part 2>&1 | { grep --line-buffered -v "unknown ce_in" || true; } \
        | tee "$out/part$index.log" | sed -u "s/^/[part $index] /" &
done
wait

# Pass only on each part's own verdict
verdict=PASS
for index in $(seq 1 ${#parts[@]}); do
    grep -q "^mbist bench: PASS" "$out/part$index.log" || verdict=FAIL
done
echo "mbist simulation took $(( $(date +%s) - start )) s"
echo "mbist simulation: $verdict"
[ "$verdict" = PASS ]
