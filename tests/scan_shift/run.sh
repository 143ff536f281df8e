#!/bin/sh
# Scan shift run of one level
# Usage: tests/scan_shift/run.sh lane|rx BUILD_DIR LANE_NETLIST [TOP_NETLIST]
# SIMULATE and SCAN_SHIFT_MODELS come from the make fragment. SCAN_CHAINS=FILE takes the chains from FILE
# instead of tracing the netlist.
set -eu

if [ $# -lt 3 ]; then
  echo "usage: $0 lane|rx BUILD_DIR LANE_NETLIST [TOP_NETLIST]" >&2
  exit 2
fi
level=$1
build=$2
lane_netlist=$3
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
: "${SIMULATE:?SIMULATE is not set}"
: "${SCAN_SHIFT_MODELS:?SCAN_SHIFT_MODELS is not set}"

fail() {
  echo "SCANSHIFT FAIL: $*"
  exit 1
}

# Pick the netlists and the bench of the level
case $level in
  lane)
    top=cdr_lane
    netlists=$lane_netlist
    order=own
    ;;
  rx)
    [ $# -ge 4 ] || fail "the top run needs the top netlist"
    top=cdr_rx
    netlists="$4 $lane_netlist"
    order="u_lane0 u_lane1 u_lane2 u_lane3 own"
    ;;
  *)
    fail "unknown level $level"
    ;;
esac
for netlist in $netlists; do
  [ -f "$netlist" ] || fail "netlist $netlist not found"
done
rm -rf "$build"
mkdir -p "$build"

# Find the chains in the netlist
if [ -n "${SCAN_CHAINS:-}" ]; then
  echo "chains: taken from $SCAN_CHAINS"
  cp "$SCAN_CHAINS" "$build/chains.txt"
elif ! python3 tests/scan_shift/scan_chains.py trace $netlists --top $top \
    --cells "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    --cells "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
    --x-source RM_IHPSG13_2P_256x16_c2_bm_bist --order "$order" --out "$build"; then
  fail "the chains of $top cannot be traced"
fi

# Shift every chain in the simulator
echo "simulate: $top from $netlists, log in $build/scan_shift.log"
start=$(date +%s)
status=0
# shellcheck disable=SC2086
$SIMULATE -f tests/scan_shift/${top}_scan.f $netlists $SCAN_SHIFT_MODELS --top ${top}_scan_tb --seed 1 \
  +chains="$build/chains.txt" > "$build/scan_shift.log" 2>&1 || status=$?
echo "simulate: $(( $(date +%s) - start )) s"
grep -E '^SCANSHIFT' "$build/scan_shift.log" | grep -v ' flops long' || true
if [ $status -ne 0 ] || ! grep -q '^SCANSHIFT PASS' "$build/scan_shift.log"; then
  grep -iE 'error' "$build/scan_shift.log" | grep -v '^SCANSHIFT' | head -5 || true
  fail "$top, exit status $status (see $build/scan_shift.log)"
fi
