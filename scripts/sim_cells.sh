#!/bin/bash
# Netlist simulation cell models

set -euo pipefail

output=${1:?usage: sim_cells.sh OUTPUT_FILE}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# The kit ships models of the RVT cells only. LVT and SLVT cells have the same
# function, so their models are renamed copies. The timescale is tightened to
# 1 ps so that annotated cell delays are not rounded to 10 ps.
mkdir -p "$(dirname "$output")"
{
    for flavor in R L SL; do
        for file in "$kit"/asap7sc7p5t_*_RVT_*.v "$kit"/empty.v; do
            sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
                -e 's|`timescale 1ns/10ps|`timescale 1ns/1ps|' "$file"
        done
    done
} > "$output.$$"
mv "$output.$$" "$output"
echo "sim_cells: $(grep -c '^module' "$output") cell models in $output"
