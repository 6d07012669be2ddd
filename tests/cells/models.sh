#!/bin/bash
# Cell and SRAM models
set -euo pipefail

work=$1
mkdir -p "$work"

# Write the cell models from the Liberty
echo "Reading the cell functions from the Liberty"
CELL_MODELS=$work/cells.v ${YOSYS:-yosys} -q -c tests/cells/liberty_models.tcl > "$work/cells.log" 2>&1 \
    || { cat "$work/cells.log"; exit 1; }
grep -q '^module sg13g2_sdfrbpq_1' "$work/cells.v" || { echo "No scan flop model in $work/cells.v"; exit 1; }
printf '%s\n' "$work/cells.v" tests/cells/sg13g2_slgcp_1.sv > "$work/cells.f"

# List the kit's SRAM models in place
read -r sram_dir sram_masters <<< "$(tclsh <<< 'source flow/settings.tcl; puts "$sram_dir [join $sram_masters]"')"
{
    echo "$sram_dir/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    for master in $sram_masters; do
        echo "$sram_dir/verilog/$master.v"
    done
} > "$work/srams.f"
while read -r model; do
    [ -f "$model" ] || { echo "SRAM model $model is missing"; exit 1; }
done < "$work/srams.f"
echo "Models listed in $work/cells.f and $work/srams.f"
