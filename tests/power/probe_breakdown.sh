#!/bin/bash
# Bad inputs for the power breakdown
set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
run=$(realpath "${1:-$repo/build/signoff/vertex_selector_compact}")
def=$(realpath "${2:-$repo/build/compact/final/vertex_selector.def}")
duty=$(realpath "${3:?give the load-duty table of tests/power/run_load_duty.sh}")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Link a run folder to the good files
fresh_run() {
    rm -rf "$work/run"
    mkdir -p "$work/run/power" "$work/run/activity"
    ln -s "$run"/power/instances.tsv "$run"/power/macro*.lib "$work/run/power/"
    ln -s "$run/activity/activity.tcl" "$work/run/activity/"
    ln -s "$run/report.json" "$work/run/"
}

# Expect exit 1 and a FAIL line with the given words
expect_fail() {
    local name=$1 words=$2
    shift 2
    python3 "$repo/scripts/power_breakdown.py" "$@" --out "$work/out" > "$work/log" 2>&1
    local status=$?
    if [ $status -eq 1 ] && grep -q "^FAIL: .*$words" "$work/log"; then
        echo "probe $name: failed as expected, $(grep '^FAIL: ' "$work/log")"
        passed=$((passed + 1))
    else
        echo "probe $name: exit $status, no FAIL line on $words"
        tail -3 "$work/log"
        failed=$((failed + 1))
    fi
}

echo "probe: missing activity file"
fresh_run
rm "$work/run/activity/activity.tcl"
expect_fail missing-file "missing file .*activity.tcl" --layout bad "$work/run" "$def" --duty "$duty"

echo "probe: unparsed power row"
fresh_run
rm "$work/run/power/instances.tsv"
sed '1000s/\t[^\t]*$/\tabc/' "$run/power/instances.tsv" > "$work/run/power/instances.tsv"
expect_fail unparsed-row "unparsed line" --layout bad "$work/run" "$def" --duty "$duty"

echo "probe: unparsed activity line"
fresh_run
rm "$work/run/activity/activity.tcl"
sed '20s/{.*}/{1e6}/' "$run/activity/activity.tcl" > "$work/run/activity/activity.tcl"
expect_fail unparsed-activity "activity.tcl:20: unparsed line" --layout bad "$work/run" "$def" --duty "$duty"

echo "probe: row whose parts do not add up to its total"
fresh_run
rm "$work/run/power/instances.tsv"
awk -F'\t' -v OFS='\t' 'NR == 5000 { $6 = $6 + 1e-4 } { print }' "$run/power/instances.tsv" > "$work/run/power/instances.tsv"
expect_fail row-total "not the sum of its parts" --layout bad "$work/run" "$def" --duty "$duty"

echo "probe: rows that add up to another total than the run's report"
fresh_run
rm "$work/run/power/instances.tsv"
awk -F'\t' -v OFS='\t' 'NR == 5000 { $3 = $3 + 1e-4; $6 = $6 + 1e-4 } { print }' "$run/power/instances.tsv" > "$work/run/power/instances.tsv"
expect_fail run-total "the report has" --layout bad "$work/run" "$def" --duty "$duty"

echo "probe: DEF of another layout"
fresh_run
expect_fail other-def "different instances" --layout bad "$work/run" "$repo/build/vertex_selector/final/vertex_selector.def" --duty "$duty"

echo "probe: DEF that declares more components than it lists"
sed 's/^COMPONENTS \([0-9]*\) ;/COMPONENTS 1\1 ;/' "$def" > "$work/short.def"
expect_fail short-def "COMPONENTS read" --layout bad "$work/run" "$work/short.def" --duty "$duty"

echo "probe: load-duty table without a listed bank"
fresh_run
grep -v 'u_decision.entry_tag' "$duty" > "$work/duty.tsv"
expect_fail missing-bank "no load duty measured for bank u_decision.entry_tag" --layout bad "$work/run" "$def" --duty "$work/duty.tsv"

echo "probe: unparsed load-duty line"
fresh_run
sed '3s/\t[0-9]*$/\tmany/' "$duty" > "$work/duty.tsv"
expect_fail unparsed-duty "duty.tsv:3: unparsed line" --layout bad "$work/run" "$def" --duty "$work/duty.tsv"

echo "probe: load-duty run without sources"
if "$repo/tests/power/run_load_duty.sh" "$work/duty" "$work/no_sources" > "$work/log" 2>&1; then
    echo "probe no-sources: passed, no FAIL"
    failed=$((failed + 1))
else
    echo "probe no-sources: failed as expected, $(grep '^FAIL' "$work/log")"
    passed=$((passed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
