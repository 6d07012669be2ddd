#!/bin/bash
# Bad inputs for the variant's floorplan check items
set -uo pipefail

build=$1
reference=$2
work=$build/probe
openroad=${OPENROAD:-openroad}
rm -rf "$work"
mkdir -p "$work"
cp "$build/scan_chains.txt" "$build/bitslice_columns.txt" "$work/"

# Run the check with the variant's inputs, and expect the named item to fail
expect_failure() {
    local label=$1 item=$2 items=$3 settings=$4 sites=$5 pins=$6
    cp "$sites" "$work/bitslice_sites.txt"
    CHECK_SETTINGS=$settings BUILD_DIR=$work CHECK_DEF=$build/spares/vertex_selector.def \
        FLOORPLAN_DEF=$build/floorplan/vertex_selector.def CHECK_ITEMS="$items" PIN_ORDER_DEF=$pins \
        $openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$work/$label.log" 2>&1
    if grep -q "^FAIL $item" "$work/$label.log"; then
        echo "PASS probe $label: $(grep -m1 "^FAIL $item" "$work/$label.log" | cut -c1-160)"
    else
        echo "FAIL probe $label: the check did not fail $item"
        failures=$((failures + 1))
    fi
}
failures=0

# Target utilization that the outline does not meet
sed 's/^set target_utilization .*/set target_utilization 60.0/' compact/settings.tcl > "$work/settings.tcl"
expect_failure utilization utilization floorplan "$work/settings.tcl" "$build/bitslice_sites.txt" "$reference"

# A stage 4 register moved under the nearest TopMetal1 strap
awk '/stage4_/ && !done { $2 = sprintf("%.3f", $2 + 0); done = 1; moved = $1 } { print }' "$build/bitslice_sites.txt" > /dev/null
python3 - "$build/bitslice_sites.txt" "$work/sites_bad.txt" <<'PY'
import sys
lines = open(sys.argv[1]).read().splitlines()
out = []
done = False
for line in lines:
    fields = line.split()
    if not done and "stage4_" in fields[0]:
        # The straps stand every 37.5 um from 30.08 um (VSS at offset 20 from the core edge)
        fields[1] = "%.3f" % (30.08 + 37.5 * round((float(fields[1]) - 30.08) / 37.5) - 1.0)
        done = True
    out.append(" ".join(fields))
open(sys.argv[2], "w").write("\n".join(out) + "\n")
PY
expect_failure columns lane_columns columns compact/settings.tcl "$work/sites_bad.txt" "$reference"

# A reference layout with two pins of the west edge swapped
python3 - "$reference" "$work/reference_swapped.def" <<'PY'
import sys
text = open(sys.argv[1]).read()
text = text.replace("- cluster0_data[0] + NET cluster0_data[0]", "- TEMP_PIN + NET TEMP_PIN")
text = text.replace("- cluster0_data[1] + NET cluster0_data[1]", "- cluster0_data[0] + NET cluster0_data[0]")
text = text.replace("- TEMP_PIN + NET TEMP_PIN", "- cluster0_data[1] + NET cluster0_data[1]")
open(sys.argv[2], "w").write(text)
PY
expect_failure pin_order pin_order_west pin_order compact/settings.tcl "$build/bitslice_sites.txt" "$work/reference_swapped.def"

# No reference layout
expect_failure no_reference pin_order_reference pin_order compact/settings.tcl "$build/bitslice_sites.txt" "$work/missing.def"

if [ $failures -ne 0 ]; then
    echo "Probes: $failures bad inputs passed the check"
    exit 1
fi
echo "Probes: every bad input failed its item"
