#!/bin/bash
# Four-state reset simulation
set -o pipefail

out=$1
design=$2
rtl_dir=${3:-rtl}
if [ -z "$out" ] || [ -z "$design" ]; then
    echo "usage: scripts/reset_sim.sh OUT_DIR rtl|NETLIST [RTL_DIR]"
    exit 2
fi
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# pick the design files
if [ "$design" = rtl ]; then
    sources=$(ls "$rtl_dir"/*.v) || exit 1
    netlist=
    echo "== reset_sim on the RTL in $rtl_dir"
else
    if [ ! -f "$design" ]; then
        echo "FAIL reset_sim: netlist $design is missing"
        exit 1
    fi
    sources=$design
    netlist=$design
    echo "== reset_sim on the netlist $design"
fi

# generate the Vt wrappers and the register checks
tclsh scripts/reset_sim_setup.tcl "$out" "$cells" tests/reset/control_state.txt $netlist || {
    echo "FAIL reset_sim: setup failed"
    exit 1
}

# compile; the kit's sequential models draw a 'sorry' for ifnone on edge paths, which Icarus
# ignores with the specify blocks
echo "Compiling"
rm -f "$out/sim.vvp"
iverilog -g2012 -o "$out/sim.vvp" -I "$out" -s nlm_reset_tb tests/reset/nlm_reset_tb.v \
    sim/fakeram_256x128.v sim/fakeram7_64x28.v $sources "$out/cells_vt.v" \
    "$cells"/asap7sc7p5t_*_RVT_*.v 2>&1 | grep -v "sorry: ifnone" | tee "$out/compile.log"
if [ ! -f "$out/sim.vvp" ] || grep -q "error" "$out/compile.log"; then
    echo "FAIL reset_sim: compile failed, see $out/compile.log"
    exit 1
fi

# Run, leaving out the macro models' notes on unknown chip enables before the reset arrives
echo "Simulating"
timeout 300 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
status=$?
grep -v "unknown ce_in" "$out/sim.log"
if [ $status -ne 0 ]; then
    echo "FAIL reset_sim: simulator exited with $status"
    exit 1
fi
grep -q "^PASS reset_sim" "$out/sim.log"
