#!/bin/sh
# Lane back-end unit tests in Verilator
# Usage: tests/unit/lane_back/run.sh BUILD_DIR [SEED]
set -eu

if [ $# -lt 1 ]; then
  echo "usage: $0 BUILD_DIR [SEED]" >&2
  exit 2
fi
build=$1
seed=${2:-1}
here=tests/unit/lane_back
model=$here/sg13g2_slgcp_1.sv
mkdir -p "$build"

echo "lint: RTL files"
for module in cdr_sync cdr_reset_sync cdr_clock_gate cdr_gated_register cdr_ring_node cdr_elastic_buffer cdr_lane_ring; do
  verilator --lint-only --quiet -Wall --top-module $module \
    rtl/cdr_sync.sv rtl/cdr_reset_sync.sv rtl/cdr_clock_gate.sv rtl/cdr_gated_register.sv \
    rtl/cdr_ring_node.sv rtl/cdr_elastic_buffer.sv rtl/cdr_loop_gain_pkg.sv rtl/cdr_lane_ring.sv $model
  echo "lint: $module clean"
done

status=0

for depth in 32 48 64; do
  echo "build: elastic buffer test, depth $depth"
  verilator --binary --quiet --timing -j 2 --timescale 1ns/1ps -Wall -GEB_DEPTH=$depth \
    --top-module tb_elastic_buffer -f $here/elastic_buffer.f \
    --Mdir "$build/elastic_buffer_$depth" -o tb > "$build/elastic_buffer_$depth.build.log"
  echo "run: elastic buffer test, depth $depth"
  if "$build/elastic_buffer_$depth/tb" +verilator+seed+$seed | tee "$build/elastic_buffer_$depth.log" | grep -q "test PASSED"; then
    echo "pass: elastic buffer, depth $depth"
  else
    echo "FAIL: elastic buffer, depth $depth (see $build/elastic_buffer_$depth.log)"
    status=1
  fi
done

echo "build: lane ring test"
verilator --binary --quiet --timing -j 2 --timescale 1ns/1ps -Wall \
  --top-module tb_lane_ring -f $here/lane_ring.f \
  --Mdir "$build/lane_ring" -o tb > "$build/lane_ring.build.log"
for lane in 0 1 2 3; do
  echo "run: lane ring test, lane $lane"
  if "$build/lane_ring/tb" +verilator+seed+$seed +lane=$lane | tee "$build/lane_ring_$lane.log" | grep -q "test PASSED"; then
    echo "pass: lane ring, lane $lane"
  else
    echo "FAIL: lane ring, lane $lane (see $build/lane_ring_$lane.log)"
    status=1
  fi
done

exit $status
