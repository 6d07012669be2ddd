#!/bin/bash
# Equivalence of a netlist with the RTL
set -euo pipefail

# The placed netlist unless another one and a folder of its own are given
build=$1
top=vertex_selector
netlist=${2:-$build/place/$top.v}

# The checker refuses linked paths and inputs in its own folder
work=$(realpath -m "${3:-$build/equiv}")
rm -rf "$work"
mkdir -p "$work/in"

libs=$(tclsh <<< 'source flow/settings.tcl; puts $libs(slow)')
lib_args=()
lib_list=()
for lib in $libs; do
    lib_args+=(--lib "$lib")
    lib_list+=("'$lib'")
done

echo "Writing the reference without the scan outputs"
$SYNTHESIS ref --top $top "${lib_args[@]}" -I rtl --remove-port scan_out \
    -o "$work/in/reference.v" --findings "$work/in/reference.findings" $RTL_FILES

echo "Copying $netlist without the scan outputs"
sed -e '/^module /,/);/{/^ *scan_out,$/d}' \
    -e 's/^ *output \[7:0\] scan_out;/ wire [7:0] scan_out;/' \
    "$netlist" > "$work/in/placed.v"
if sed -n '/^module /,/);/p' "$work/in/placed.v" | grep -q scan_out || grep -q 'output \[7:0\] scan_out' "$work/in/placed.v"; then
    echo "scan_out is still a port of the netlist copy"
    exit 1
fi
cp -r "$build/synth/stages" "$work/in/stages"

# Compare in functional mode, with scan_en held low and the scan outputs left out of both designs
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/placed.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(IFS=,; echo "${lib_list[*]}")]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'fabric_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
JOB

echo "Running the equivalence checker in $work"
cd "$work"
status=0
$EQUIVALENCE --config job.yaml || status=$?
echo "Equivalence exit code $status"
exit $status
