#!/bin/bash
# Four-state reset simulation

set -euo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/matutum_amo/base
source=${1:-$results/1_2_yosys.v}
name=$(basename "${source%.*}")
work=build/sims/reset_x/$name
mkdir -p "$work"

# Write the netlist from a database when one is given
netlist=$source
if [[ $source == *.odb ]]; then
    netlist=$work/$name.v
    echo "reset_x: writing $netlist from $source"
    SIM_DB=$source SIM_NETLIST=$netlist openroad -no_splash -exit scripts/sim_write_netlist.tcl > "$work/write_netlist.log"
fi
if [[ ! -s $netlist ]]; then
    echo "FAIL reset_x: no netlist at $netlist"
    exit 1
fi

# Build the cell models and compile
scripts/sim_cells.sh build/sims/cells/asap7_cells.v
echo "reset_x: compiling $netlist"
start=$(date +%s)
iverilog -g2012 -o "$work/sim.vvp" -s reset_x_tb \
    tests/reset_x_tb.sv "$netlist" models/*.sv build/sims/cells/asap7_cells.v \
    2> >(grep -v "ifnone with an edge-sensitive path" >&2)

# Run, and pass only on the testbench's own verdict
echo "reset_x: simulating, log in $work/sim.log"
status=0
vvp -n "$work/sim.vvp" | tee "$work/sim.log" || status=$?
echo "reset_x: $(( $(date +%s) - start )) s for compile and run"
if [[ $status -ne 0 ]] || ! grep -q "^PASS reset_x" "$work/sim.log"; then
    exit 1
fi
