#!/bin/bash
# Netlist equivalence check, register by register
set -euo pipefail

# Read the arguments
# Macros are compared at their pins, from the Liberty files given after the work folder.
top=$1
golden=$2
candidate=$3
work=$4
shift 4
libs=("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$@")
lib_list=$(printf "'%s', " "${libs[@]/#/$PWD/}" | sed 's/, $//')
lib_list=${lib_list//$PWD\/\//\/}

# Work in the real folder, with the inputs one folder below
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
echo "eqcheck: $candidate against $golden in $work"

# Copy both netlists without the scan outputs
# The candidate's gate and net names of the form _N_ are renamed, because eqcheck pairs nets of one name in
# both designs, and the layout keeps names that the new synthesis gives to other gates. A spare flop that
# a metal-only ECO put to use takes the name of the golden register that drives the same net, so that the
# registers pair by name and a wrong connection ends as a difference rather than as unpaired registers.
copy_netlist() {
  python3 - "$1" "$2" "$3" "$golden" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'\boutput\s*\[4:0\]\s*scan_out\s*;', 'wire [4:0] scan_out;', text)
head, rest = text.split(');', 1)
head = re.sub(r',\s*scan_out\b', '', head)
head = re.sub(r'\bscan_out\s*,', '', head)
text = head + ');' + rest
if sys.argv[3] == 'rename':
    text = re.sub(r'\b_([0-9]+)_\b', r'_layout\1_', text)
    plain = lambda net: net.replace('\\', '').replace(' ', '')
    cell = re.compile(r'(sg13g2_\w*df\w*)\s+(\\\S+|\S+)\s*\(([^;]*)\);')
    registers = {}
    for match in cell.finditer(open(sys.argv[4]).read()):
        output = re.search(r'\.Q\(([^()]*)\)', match.group(3))
        if output:
            registers[plain(output.group(1))] = match.group(2)
    def rename(match):
        output = re.search(r'\.Q\(([^()]*)\)', match.group(3))
        if not match.group(2).startswith('spare_') or not output or plain(output.group(1)) not in registers:
            return match.group(0)
        name = registers[plain(output.group(1))]
        print(f"eqcheck: {match.group(2)} takes the name {name}")
        return f"{match.group(1)} {name} ({match.group(3)});"
    text = cell.sub(rename, text)
open(sys.argv[2], 'w').write(text)
PY
}
copy_netlist "$golden" "$work/in/golden.v" keep
copy_netlist "$candidate" "$work/in/candidate.v" rename
# Write the job
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v']
  - ['in/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
registers: paired
mode: strict
clock: ['core_clk', 'ring_clk']
constants: {scan_en: 0}
control_rule: off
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
grep -E 'Verdict|first difference' run.log | tail -2
echo "eqcheck: exit $status after $((SECONDS - start)) s"
exit $status
