#!/bin/bash
# Top equivalence check
set -euo pipefail

# Read the arguments
# The partition stays a black box on both sides, and the SRAM is compared at its pins.
top=$1
netlist=$2
stages=$3
work=$4
partition=$5
shift 5
sources=("$@")
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
root=$PWD

# Work in the real folder, with the inputs one folder below
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$(realpath "$stages")" "$work/in/stages"
cp "$root/$netlist" "$work/in/net.v"
echo "eqcheck: $netlist against the RTL in $work, $partition as a black box"

# Write the reference
sources=("${sources[@]/#/$root/}")
gatesyn ref --top "$top" --lib "$lib" --lib "$sram" --blackbox "$partition" --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 2; }
echo "eqcheck: reference written, findings: $(cut -d' ' -f1 "$work/in/findings.txt" | sort | uniq -c | tr '\n' ' ')"

# Write the job
# scan_en is held low, because synthesis connects it to the test enable of the clock gates that it infers,
# which the RTL's registers do not have. Clock gates are proved as the library's cells, as for the lane.
# The reset is held for one tick of each clock (settle_on: two_clocks), because the checker counts several
# reset ticks only in a design of one clock and otherwise counted none: the bad case with swapped gate
# enables then ended without an answer after 480 s, and with this reset it is refused in seconds.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$lib', '$sram']
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'ring_clk']
reset: {core_rst_n: 0, ring_rst_n: 0}
reset_cycles: 1
settle_on: two_clocks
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
grep -E 'Verdict|first difference' run.log | tail -2
echo "eqcheck: exit $status after $((SECONDS - start)) s"
exit $status
