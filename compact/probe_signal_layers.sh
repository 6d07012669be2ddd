#!/bin/bash
# Bad routed layout for the floorplan check's signal layer item
set -uo pipefail

build=$1
reference=$2
work=$build/probe_layers
openroad=${OPENROAD:-openroad}
rm -rf "$work"
mkdir -p "$work"

# Give the first routed signal net a wire on TopMetal2, above the signal layers
python3 - "$build/final/vertex_selector.def" "$work/wired_above.def" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index("\nNETS ")
match = re.compile(r"\+ ROUTED (Metal\d) \( (\d+) (\d+) \)").search(text, start)
if not match:
    sys.exit("no routed signal net in the layout")
x, y = int(match.group(2)), int(match.group(3))
added = f"+ ROUTED TopMetal2 ( {x} {y} ) ( {x + 10000} * )\n      NEW {match.group(1)} ( {x} {y} )"
text = text[:match.start()] + added + text[match.start() + len("+ ROUTED " + match.group(1)) + len(f" ( {x} {y} )"):]
open(sys.argv[2], "w").write(text)
print(f"Probe: a TopMetal2 wire added at ({x / 1000:.2f}, {y / 1000:.2f}) um")
PY
[ -s "$work/wired_above.def" ] || { echo "FAIL probe signal_layers: no bad layout written"; exit 1; }

CHECK_SETTINGS=compact/settings.tcl BUILD_DIR=$build CHECK_DEF=$work/wired_above.def \
    FLOORPLAN_DEF=$build/floorplan/vertex_selector.def CHECK_ITEMS=floorplan PIN_ORDER_DEF=$reference \
    $openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$work/check.log" 2>&1
if grep -q "^FAIL signal_layers" "$work/check.log"; then
    echo "PASS probe signal_layers: $(grep -m1 '^FAIL signal_layers' "$work/check.log" | cut -c1-160)"
else
    echo "FAIL probe signal_layers: the check did not fail a net wired on TopMetal2"
    exit 1
fi
