#!/bin/bash
# Equivalence of two releases of the RTL
set -euo pipefail

# Any step that fails before the checker runs leaves the question open, never a difference
trap 'echo "Result: the run stopped at line $LINENO, before the checker"; exit 5' ERR

# REFERENCE_RTL is the golden, CANDIDATE_RTL is synthesized and compared with it
work=$(realpath -m "$1")
budget=${2:-1500}
top=vertex_selector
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
$SYNTHESIS ref --top $top "${lib_args[@]}" --remove-port scan_out \
    -o "$work/in/reference.v" --findings "$work/in/reference.findings" $REFERENCE_RTL

echo "Synthesizing the candidate"
BUILD_DIR="$work/candidate" RTL_FILES="$CANDIDATE_RTL" $SYNTHESIS tools/synth.tcl > "$work/synth.log" 2>&1 \
    || { tail -20 "$work/synth.log"; echo "Result: synthesis of the candidate failed"; exit 5; }
grep '^Synthesis:' "$work/synth.log"

# Take scan_out off the one-line port list of the synthesized netlist
echo "Copying the candidate netlist without the scan outputs"
sed -e '/^module /,/);/s/ scan_out,//' \
    -e 's/^ *output \[7:0\] scan_out;/  wire [7:0] scan_out;/' \
    "$work/candidate/synth/$top.v" > "$work/in/candidate.v"
if sed -n '/^module /,/);/p' "$work/in/candidate.v" | grep -q scan_out || grep -q 'output \[7:0\] scan_out' "$work/in/candidate.v"; then
    echo "Result: scan_out is still a port of the netlist copy"
    exit 5
fi
cp -r "$work/candidate/synth/stages" "$work/in/stages"

# The queue banks of 1.2L drive A_REN from the read alone, which differs from 1.2 only while A_MEN is
# low and the macro ignores A_REN
for design in reference candidate; do
    python3 scripts/sram_read_enable.py "$work/in/$design.v" "$work/$design.masked.v" --macros 6
    mv "$work/$design.masked.v" "$work/in/$design.v"
done

# Registers free, every power-up of the candidate matched by one of the golden, clock gates read as enables
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/candidate.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(IFS=,; echo "${lib_list[*]}")]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'fabric_clk']
control_rule: off
constants: {scan_en: 0}
clock_gates: as_enables
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
JOB

echo "Running the equivalence checker in $work, at most $budget s"
cd "$work"
status=0
$EQUIVALENCE --config job.yaml || status=$?

# Exit 0 equivalent, 1 different, 2 undecided, 5 not run
case $status in
    0) echo "Result: equivalent" ;;
    1) echo "Result: not equivalent" ;;
    2) echo "Result: undecided" ;;
    *) echo "Result: the checker could not finish (exit code $status)"; status=5 ;;
esac
exit $status
