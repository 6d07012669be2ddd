#!/bin/bash
# Scan shift check
set -euo pipefail

netlist=$1
chains=$2
work=$3

for input in "$netlist" "$chains"; do
    [ -s "$input" ] || { echo "FAIL scan shift: $input is missing or empty"; exit 1; }
done
rm -rf "$work"
tests/cells/models.sh "$work"

# Compare the flops of the netlist with the chain report
flops=$(grep -cE '^ *sg13g2_s?df[a-z0-9_]+ ' "$netlist" || true)
stitched=$(awk '$1 == "chain" { total += $4 } END { print total + 0 }' "$chains")
if [ "$flops" -ne "$stitched" ]; then
    echo "FAIL scan flops: $flops flops in the netlist, $stitched on the chains"
    exit 1
fi
echo "PASS scan flops: $flops flops in the netlist, all on the chains"

# Shift through every chain
cat "$work/cells.f" "$work/srams.f" > "$work/scan.f"
printf '%s\n' "$netlist" tests/scan/scan_shift_tb.sv >> "$work/scan.f"
echo "Simulating $netlist"
status=0
$SIMULATE "$work/scan.f" scan_shift_tb +chains="$chains" 2>&1 | tee "$work/scan.log" || status=$?
if [ "$status" -ne 0 ] || ! grep -q '^PASS scan shift' "$work/scan.log"; then
    echo "FAIL scan shift: see $work/scan.log (exit code $status)"
    exit 1
fi
