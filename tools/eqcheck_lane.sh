#!/bin/bash
# Lane equivalence check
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
echo "eqcheck: $netlist against the RTL in $work"

# Write the reference without the scan outputs
# The RTL ties scan_out low until the layout stitches the chains, so both sides lose those ports.
sources=("${sources[@]/#/$root/}")
gatesyn ref --top "$top" --lib "$lib" --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1
echo "eqcheck: reference written, findings: $(cut -d' ' -f1 "$work/in/findings.txt" | sort | uniq -c | tr '\n' ' ')"

# Copy the netlist without the scan outputs
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'\boutput\s*\[4:0\]\s*scan_out\s*;', 'wire [4:0] scan_out;', text)
head, rest = text.split(');', 1)
head = re.sub(r',\s*scan_out\b', '', head)
head = re.sub(r'\bscan_out\s*,', '', head)
open(sys.argv[2], 'w').write(head + ');' + rest)
PY

# Write the job
# Clock gates are proved as the library's cells. The hints of a run with clock gating ask for as_enables,
# which lets a gate stand for an enable and so proves less, and the proof passes without it.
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
clock: ['core_clk', 'ring_clk']
reset: {core_rst_n: 0, ring_rst_n: 0}
reset_cycles: 8
constants: {scan_en: 0}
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
tail -5 run.log
echo "eqcheck: exit $status after $((SECONDS - start)) s"
exit $status
