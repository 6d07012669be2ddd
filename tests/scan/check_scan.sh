#!/bin/bash
# Scan shift check
set -euo pipefail
export LC_ALL=C

netlist=$1
chains=$2
work=$3

for input in "$netlist" "$chains"; do
    [ -s "$input" ] || { echo "FAIL scan shift: $input is missing or empty"; exit 1; }
done
rm -rf "$work"
tests/cells/models.sh "$work"

# List the flops of the netlist and of the chain report by name
awk '$1 ~ /^sg13g2_s?df[a-z0-9_]+$/ { name = $2; sub(/^\\/, "", name); print name }' "$netlist" \
    | sort > "$work/netlist_flops.txt"
awk '$1 != "chain" && NF == 3 { print $3 }' "$chains" | sort > "$work/chain_flops.txt"
stitched=$(awk '$1 == "chain" { total += $4 } END { print total + 0 }' "$chains")
listed=$(wc -l < "$work/chain_flops.txt")
if [ "$listed" -ne "$stitched" ]; then
    echo "FAIL scan flops: the chain lines of $chains give $stitched flops, the report lists $listed"
    exit 1
fi

# Leave the spare flops out of the count
grep -E '^spare_' "$work/netlist_flops.txt" > "$work/spare_flops.txt" || true
grep -vE '^spare_' "$work/netlist_flops.txt" > "$work/counted_flops.txt" || true
spares=$(wc -l < "$work/spare_flops.txt")
if [ "$spares" -gt 0 ]; then
    echo "Excluded: $spares spare flops, kept off the scan chains so that a later metal-only fix can use them:"
    fmt -w 110 "$work/spare_flops.txt" | sed 's/^/  /'
fi

# Compare the two lists
comm -23 "$work/counted_flops.txt" "$work/chain_flops.txt" > "$work/unstitched.txt"
comm -12 "$work/spare_flops.txt" "$work/chain_flops.txt" > "$work/stitched_spares.txt"
comm -23 "$work/chain_flops.txt" "$work/netlist_flops.txt" > "$work/unknown.txt"
duplicates=$(uniq -d "$work/chain_flops.txt" | wc -l)
flops=$(wc -l < "$work/counted_flops.txt")
failed=0
if [ -s "$work/unstitched.txt" ]; then
    echo "FAIL scan flops: $(wc -l < "$work/unstitched.txt") flops of the netlist are on no chain, the first:"
    head -10 "$work/unstitched.txt" | sed 's/^/  /'
    failed=1
fi
if [ -s "$work/stitched_spares.txt" ]; then
    echo "FAIL scan flops: $(wc -l < "$work/stitched_spares.txt") spare flops are on a chain, the first:"
    head -10 "$work/stitched_spares.txt" | sed 's/^/  /'
    failed=1
fi
if [ -s "$work/unknown.txt" ]; then
    echo "FAIL scan flops: $(wc -l < "$work/unknown.txt") chain entries are no flop of the netlist, the first:"
    head -10 "$work/unknown.txt" | sed 's/^/  /'
    failed=1
fi
if [ "$duplicates" -gt 0 ]; then
    echo "FAIL scan flops: $duplicates flops are on more than one chain"
    failed=1
fi
if [ "$failed" -ne 0 ]; then
    exit 1
fi
if [ "$spares" -gt 0 ]; then
    echo "PASS scan flops: $flops flops in the netlist, all on the chains, $spares spare flops excluded"
else
    echo "PASS scan flops: $flops flops in the netlist, all on the chains"
fi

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
