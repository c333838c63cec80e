#!/usr/bin/env bash
# Scan test exit simulation
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: tests/scan_exit/run.sh rtl|RTL_DIR|NETLIST OUT_DIR [DESCRIPTION] [+skip_reset] [+tck_lead=N] [+stale=BB] [+seed=N] [+reset_pulses=N]"
    exit 2
fi
design=$1
out=$2
shift 2
mkdir -p "$out"
start=$(date +%s)

fail() {
    echo "scan exit simulation: FAIL ($1)"
    exit 1
}

# Pick the sources. A directory holds RTL, a file is a netlist with its scan-chain description.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -e "$models" ] || fail "missing $models"
defines=()
options=()
if [ -d "$design" ]; then
    sources=("$design"/*.v)
    [ -e "${sources[0]}" ] || fail "no RTL in $design"
    echo "scan exit simulation on the RTL in $design"

    # Wrap the kit cells that the RTL instantiates (the clock gate) with the scan simulation's generator
    cat "${sources[@]}" > "$out/rtl_cells.v"
    python3 -c 'import sys; sys.path.insert(0, "tests/scan"); import prepare; prepare.write_models(*sys.argv[1:])' \
        "$out/rtl_cells.v" "$models" "$out/cells.v" || fail "cell models"
else
    [ -f "$design" ] || fail "missing $design"
    [ $# -gt 0 ] && [ "${1#+}" = "$1" ] || fail "a netlist needs its scan-chain description"
    description=$1
    shift
    [ -e "$description" ] || fail "missing $description"
    echo "scan exit simulation on the netlist $design with $description"

    # Generate the missing cell models and the chain tables with the scan simulation's generator
    python3 tests/scan/prepare.py --netlist "$design" --description "$description" --models "$models" --out "$out" \
        || fail "prepare"
    sources=("$design")
    defines=(-DNETLIST -I "$out")
    options=("+description=$description")
fi

# Compile with the project's macro models. The kit models' edge-sensitive ifnone paths only draw a notice.
echo "compiling"
rm -f "$out/scan_exit.vvp"
if ! iverilog -g2012 -o "$out/scan_exit.vvp" -s scan_exit_tb "${defines[@]}" \
    sim/fakeram_256x128.v sim/fakeram7_64x28.v tests/scan_exit/scan_exit_tb.v \
    "$models"/asap7sc7p5t_*.v "$out/cells.v" "${sources[@]}" \
    > "$out/compile.log" 2>&1; then
    grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log" | head -20
    fail "compilation"
fi
echo "compiled in $(( $(date +%s) - start )) s"

# Run the parts side by side, leaving out the macro models' notes on an unknown ce_in before the
# reset arrives. A part that times out gives no verdict line and so fails. The stale part runs its
# two short cases one after the other, to keep to four processes. SCAN_EXIT_PARTS can name fewer parts.
read -r -a parts <<< "${SCAN_EXIT_PARTS:-sequence no_reset stale random}"
declare -A part_cases=([sequence]=sequence [no_reset]=no_reset [stale]=stale,lead [random]=random)
for part in "${parts[@]}"; do
    [ -n "${part_cases[$part]:-}" ] || fail "no part $part"
done
for part in "${parts[@]}"; do
    echo "part $part"
    (
        part_start=$(date +%s)
        timeout 1800 stdbuf -oL vvp -n "$out/scan_exit.vvp" "+case=${part_cases[$part]}" "${options[@]}" "$@" 2>&1 \
            | { grep --line-buffered -v "unknown ce_in" || true; } | tee "$out/$part.log" | sed -u "s/^/[$part] /"
        echo "part $part took $(( $(date +%s) - part_start )) s"
    ) &
done
wait

# Pass only on each part's own verdict
verdict=PASS
for part in "${parts[@]}"; do
    grep -q "^scan exit bench: PASS" "$out/$part.log" || verdict=FAIL
done
echo "scan exit simulation took $(( $(date +%s) - start )) s"
echo "scan exit simulation: $verdict"
[ "$verdict" = PASS ]
