#!/bin/bash
# Reset X-propagation check
set -euo pipefail

netlist=$1
work=$2

[ -s "$netlist" ] || { echo "FAIL reset X-propagation: $netlist is missing or empty"; exit 1; }
rm -rf "$work"
tests/cells/models.sh "$work"

# List the netlist and the RTL, each with the SRAM models
cat "$work/cells.f" "$work/srams.f" > "$work/netlist.f"
printf '%s\n' "$netlist" tests/xprop/reset_xprop_tb.sv >> "$work/netlist.f"
printf '%s\n' $RTL_FILES tests/cells/sg13g2_slgcp_1.sv > "$work/rtl.f"
cat "$work/srams.f" >> "$work/rtl.f"
echo tests/xprop/reset_xprop_tb.sv >> "$work/rtl.f"

# Run both from an unknown state
failed=0
for design in netlist rtl; do
    label=${design/rtl/RTL}
    echo "Simulating the $label"
    status=0
    $SIMULATE "$work/$design.f" reset_xprop_tb 2>&1 | tee "$work/$design.log" || status=$?
    if [ "$status" -ne 0 ] || ! grep -q '^PASS reset X-propagation' "$work/$design.log"; then
        echo "FAIL $label: see $work/$design.log (exit code $status)"
        failed=1
    else
        echo "PASS $label"
    fi
done
exit $failed
