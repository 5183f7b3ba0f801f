#!/bin/bash
# Scan shift simulation

set -euo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/matutum_amo/base
source=${1:-$results/3_place.odb}
expected_table=${2:-}
name=$(basename "${source%.*}")
work=build/sims/scan_shift/$name
mkdir -p "$work"

# Write the netlist from a database when one is given
netlist=$source
if [[ $source == *.odb ]]; then
    netlist=$work/$name.v
    echo "scan_shift: writing $netlist from $source"
    SIM_DB=$source SIM_NETLIST=$netlist openroad -no_splash -exit scripts/sim_write_netlist.tcl > "$work/write_netlist.log"
fi
if [[ ! -s $netlist ]]; then
    echo "FAIL scan_shift: no netlist at $netlist"
    exit 1
fi

# Trace the chains from scan_in to scan_out
echo "scan_shift: tracing the chains in $netlist"
traced=0
python3 scripts/sim_netlist.py chains "$netlist" "$work/chains.hex" | tee "$work/chains.log" || traced=$?
table=$work/chains.hex
if [[ -n $expected_table ]]; then
    echo "scan_shift: checking against the chain table $expected_table"
    table=$expected_table
elif [[ $traced -ne 0 ]]; then
    echo "FAIL scan_shift: the chains are not intact in $netlist"
    exit 1
fi

# Build the cell models and compile
scripts/sim_cells.sh build/sims/cells/asap7_cells.v
echo "scan_shift: compiling"
start=$(date +%s)
iverilog -g2012 -o "$work/sim.vvp" -s scan_shift_tb \
    tests/scan_shift_tb.sv "$netlist" models/*.sv build/sims/cells/asap7_cells.v \
    2> >(grep -v "ifnone with an edge-sensitive path" >&2)

# Shift, and pass only on the testbench's own verdict
echo "scan_shift: simulating, log in $work/sim.log"
status=0
vvp -n "$work/sim.vvp" "+chains=$table" | tee "$work/sim.log" || status=$?
echo "scan_shift: $(( $(date +%s) - start )) s for compile and run"
if [[ $status -ne 0 || $traced -ne 0 ]] || ! grep -q "^PASS scan_shift" "$work/sim.log"; then
    exit 1
fi
