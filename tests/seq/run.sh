#!/bin/sh
# Release 1.3 bench and latency runs
# Usage: tests/seq/run.sh TREE LOG_DIR pass|refuse RUN...
# SIMULATE and KIT_MODELS come from the make environment. EXTRA_ARGS is added to every run, and
# REFUSED_BY replaces the messages that a refused run must print.
set -u

if [ $# -lt 4 ]; then
  echo "usage: $0 TREE LOG_DIR pass|refuse RUN..." >&2
  exit 2
fi
tree=$1
logs=$2
mode=$3
shift 3
: "${SIMULATE:?SIMULATE is not set}"
: "${KIT_MODELS:?KIT_MODELS is not set}"
extra=${EXTRA_ARGS:-}
mkdir -p "$logs"
logs=$(cd "$logs" && pwd)

# Messages of the new checks
refused='symbols given as valid that are not|marker intervals without deskew_overflow|deskew_overflow [01]+ on lanes within the accepted skew|more than two markers passed over|is not in the first aligned interval|alignment was entered on frame|bad intervals for the number changed|ALIGN_STARTS up by [0-9]+ and [0-9]+ alignments|expected from the first markers after the restart'
refused=${REFUSED_BY:-$refused}

failed=0
total=0
for run in "$@"; do
  total=$((total + 1))

  # Bench runs by their test names, with every change where the name ends in _every
  case $run in
    latency_slow) kind=latency; args="+offset_ppm=-300 +ssc_khz=30";;
    latency_fast) kind=latency; args="+offset_ppm=300 +ssc_khz=33";;
    latency_symbol) kind=latency; args="+corrupt_lane=2";;
    latency_buffer) kind=latency; args="+offset_ppm=8000";;
    latency_deskew) kind=latency; args="+skew1=495";;
    xcheck) kind=xcheck; args="";;
    *_every) kind=bench; args="+test=${run%_every} +every_change";;
    *) kind=bench; args="+test=$run";;
  esac
  args="$args${extra:+ $extra}"
  log=$logs/$(echo "$run" | tr ',' '+').log
  echo "seq: $run, ${args:-no arguments}"
  start=$(date +%s)

  # The simulator ends with status 0 on a failed verdict, so the verdict is read from the log
  passed=0
  case $kind in
    bench)
      (cd "$tree" && $SIMULATE -f tb/cdr_rx_tb.f $KIT_MODELS --top cdr_rx_tb --seed 1 $args +period_ns=7.5) > "$log" 2>&1
      code=$?
      grep -E '^(run |case [0-9]+[,:]|acquisition|[0-9]+ restarts|[a-z_0-9,]+: [0-9]+ cycles|BENCH)' "$log"
      verdict='^BENCH PASS'
      failure='^BENCH FAIL';;
    latency)
      (cd "$tree" && $SIMULATE -f tests/latency/latency.f $KIT_MODELS --top cdr_rx_latency_tb --seed 1 $args) > "$log" 2>&1
      code=$?
      grep -E '^(latency: first aligned|LATENCY)' "$log"
      verdict='^LATENCY PASS'
      failure='^LATENCY FAIL';;
    xcheck)
      (cd "$tree" && $SIMULATE -f tests/xcheck/xcheck.f $KIT_MODELS --top cdr_rx_xcheck_tb --seed 1) > "$log" 2>&1
      code=$?
      grep -E '^XCHECK' "$log"
      verdict='^XCHECK PASS'
      failure='^XCHECK FAIL';;
  esac
  if [ $code -eq 0 ] && grep -q "$verdict" "$log" && ! grep -q "$failure" "$log"; then
    passed=1
  fi
  grep -E '^ERROR' "$log" | grep -E "$refused" | head -10
  seconds=$(( $(date +%s) - start ))

  # A pass run must pass, and a refuse run must fail on one of the named checks
  if [ "$mode" = pass ]; then
    if [ $passed -eq 1 ]; then
      echo "seq: $run passed in $seconds s"
    else
      grep -E '^ERROR' "$log" | head -10
      echo "seq: $run FAILED in $seconds s, exit $code (see $log)"
      failed=$((failed + 1))
    fi
  else
    if [ $passed -eq 0 ] && grep -Eq "$refused" "$log"; then
      echo "seq: $run refused in $seconds s, as it must"
    else
      echo "seq: $run NOT REFUSED in $seconds s, exit $code (see $log)"
      failed=$((failed + 1))
    fi
  fi
done

if [ $failed -eq 0 ]; then
  echo "seq: PASS, $total of $total runs as expected ($mode)"
else
  echo "seq: FAIL, $failed of $total runs not as expected ($mode)"
  exit 1
fi
