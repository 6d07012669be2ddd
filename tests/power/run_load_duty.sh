#!/bin/bash
# Load duty of the workload run
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
out=$(mkdir -p "$1" && cd "$1" && pwd)
sources=${2:-$repo/build/metal/src}
# More probe files, from the project root, may follow the sources

# List the bench and the probe
if [ ! -f "$sources/tb/bench.f" ]; then
    echo "FAIL: no bench file list in $sources"
    exit 1
fi
shift $(( $# < 2 ? $# : 2 ))
(cat "$sources/tb/bench.f"; echo "$repo/tests/power/load_probe.sv"; for probe in "$@"; do echo "$repo/$probe"; done) \
    > "$out/load_duty.f"

# Run the workload with the probe bound in
echo "load duty: simulating the workload run in $sources"
status=0
(cd "$sources" && "$repo/tools/simulate.sh" "$out/load_duty.f" vertex_selector_tb +test=workload +case_root=tests/cases) \
    > "$out/load_duty.log" 2>&1 || status=$?
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$out/load_duty.log"; then
    tail -5 "$out/load_duty.log"
    echo "FAIL: the workload run did not pass (exit $status), see $out/load_duty.log"
    exit 1
fi

# Keep the probe's lines as a table
grep -P '^LOAD_DUTY\t' "$out/load_duty.log" | cut -f 2- > "$out/load_duty.tsv" || true
lines=$(wc -l < "$out/load_duty.tsv")
if [ "$lines" -eq 0 ]; then
    echo "FAIL: the probe printed no counts, see $out/load_duty.log"
    exit 1
fi
echo "load duty: $lines lines in $out/load_duty.tsv"
