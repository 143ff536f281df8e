#!/bin/bash
# Loop filter equivalence check
set -euo pipefail

# Read the arguments
top=$1
netlist=$2
stages=$3
work=$4
shift 4
sources=("$@")
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
root=$PWD

# Work in the real folder, with the inputs one folder below
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$(realpath "$stages")" "$work/in/stages"
cp "$netlist" "$work/in/net.v"
echo "eqcheck: $netlist against the RTL in $work"

# Write the reference
sources=("${sources[@]/#/$root/}")
gatesyn ref --top "$top" --lib "$lib" --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}" \
  > "$work/ref.log" 2>&1
echo "eqcheck: reference written, findings: $(cut -d' ' -f1 "$work/in/findings.txt" | sort | uniq -c | tr '\n' ' ')"

# Write the job
# The filter has one clock and one reset, and its registers pair with the reference's freely.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$lib']
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 8
control_rule: off
clock_gates: as_cells
hints: ['in/stages']
threads: 4
budget_wall_s: 480
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Prove
cd "$work"
start=$SECONDS
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -3 run.log
echo "eqcheck: exit $status after $((SECONDS - start)) s"
exit $status
