#!/usr/bin/env bash
# Hand-off views
set -euo pipefail

database=${VIEWS_DB:-build/flow/results/asap7/matutum_amo/base/6_final.odb}
out=${VIEWS_OUT:-build/views/out}
stem=${database%.odb}
export VIEWS_DB=$database VIEWS_OUT=$out VIEWS_FLOW_SPEF=${VIEWS_FLOW_SPEF:-$stem.spef}

# Start from an empty view folder
mkdir -p "$out/log"
rm -f "$out"/matutum_amo* "$out"/log/*.log
exec > >(tee "$out/log/write_views.log") 2>&1
echo "write_views: $database into $out"

# Run one OpenROAD session and stop on its failure
session() {
    local name=$1
    local start=$SECONDS
    if ! openroad -threads 2 -no_splash -exit scripts/write_views.tcl > "$out/log/$name.log" 2>&1; then
        tail -20 "$out/log/$name.log"
        echo "write_views: FAIL in session $name, see $out/log/$name.log"
        exit 1
    fi
    grep '^write_views:' "$out/log/$name.log" || true
    echo "write_views: $name done in $((SECONDS - start)) s"
}

# Copy the flow's GDS
if [ -f "$stem.gds" ]; then
    cp "$stem.gds" "$out/matutum_amo.gds"
    echo "write_views: GDS copied from $stem.gds"
else
    echo "write_views: no GDS beside $database"
fi

# Write the abstract, the netlists and the routed parasitics
VIEWS_STEP=physical session physical

# Write each mode's SDC as read
for mode in high_rate low_rate scan_shift; do
    VIEWS_STEP=constraints VIEWS_MODE=$mode VIEWS_CORNER=slow session "${mode}_constraints"
done

# Write a timing model per mode and corner, one corner per session
spef=""
if [ -f "$out/matutum_amo.spef" ]; then
    spef=$out/matutum_amo.spef
fi
for mode in high_rate low_rate scan_shift; do
    for corner in slow fast; do
        VIEWS_STEP=timing VIEWS_MODE=$mode VIEWS_CORNER=$corner VIEWS_SPEF=$spef session "${mode}_$corner"
    done
done

ls -l "$out"
echo "write_views: done"
