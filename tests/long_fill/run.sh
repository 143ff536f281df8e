#!/bin/sh
# Long fill run in Verilator
# Usage: tests/long_fill/run.sh BUILD_DIR [INTERVALS]
set -eu

if [ $# -lt 1 ]; then
  echo "usage: $0 BUILD_DIR [INTERVALS]" >&2
  exit 2
fi
build=$1
intervals=${2:-2000}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

echo "build: bench with the long fill run"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module cdr_rx_tb -f tests/long_fill/long_fill.f \
    "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    --Mdir "$build/obj" -o long_fill > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL: build (see $build/build.log)"
  exit 1
fi

echo "run: $intervals marker intervals"
"$build/obj/long_fill" +test=long_fill +intervals="$intervals" > "$build/long_fill.log" 2>&1 &
run=$!
while kill -0 $run 2>/dev/null; do
  sleep 10
  grep -E '^interval' "$build/long_fill.log" | tail -1 || true
done
status=0
wait $run || status=$?

grep -E '^(final status|lane [0-3]: sticky|long_fill:)' "$build/long_fill.log" || true
if [ $status -ne 0 ] || grep -q '^BENCH FAIL' "$build/long_fill.log" || ! grep -q '^BENCH PASS' "$build/long_fill.log"; then
  grep -E '^ERROR' "$build/long_fill.log" | head -20 || true
  echo "FAIL: long fill run (see $build/long_fill.log)"
  exit 1
fi
echo "pass: long fill run"
