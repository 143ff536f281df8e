#!/bin/sh
# Release 1.2 bench and lead runs
# Usage: tests/mo/run.sh TREE LOG_DIR pass|refuse RUN...
# SIMULATE and KIT_MODELS come from the make environment. EXTRA_ARGS is added to every run, SEEDS
# lists the seeds that each run goes with (1 unless given), and REFUSED_BY replaces the messages that a
# refused run must print.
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
seeds=${SEEDS:-1}
mkdir -p "$logs"
logs=$(cd "$logs" && pwd)

# Messages of the new checks
bench_refused='idle_restart|LANE_STICKY [0-9a-f]+ (from a clear|after a clear|400 cycles after a clear|after its loss|after a ring reset)|snapshot phases returned|phases of the snapshot period|lock_lost [01] expected|over the idle loss of lane|the centre [0-9]+ expected'
lead_refused='^ERROR edge [0-9]+: lead of [0-9]+ (aligned with|refused with|neither aligned nor refused)'
if [ -n "${REFUSED_BY:-}" ]; then
  bench_refused=$REFUSED_BY
  lead_refused=$REFUSED_BY
fi

failed=0
total=0
for run in "$@"; do
  for seed in $seeds; do
    total=$((total + 1))

    # Pick the bench or the latency test, lead runs by the lead of lane 2
    case $run in
      idle_300 | idle_10000 | idle_200 | idle_264 | idle_clear | idle_clear_same_cycle | idle_exact | idle_clear_return | \
        idle_ring_reset | idle_frozen | idle_core_reset) kind=bench; args="+test=$run";;
      lead470 | lead480 | lead490 | lead496)
        lead=${run#lead}
        kind=lead; args="+skew0=$lead +skew1=$lead +skew2=0 +skew3=$lead";;
      *) echo "mo: unknown run $run" >&2; exit 2;;
    esac
    args="$args${extra:+ $extra}"
    log=$logs/$run.$seed.log
    echo "mo: $run, seed $seed, $args"
    start=$(date +%s)

    # The simulator ends with status 0 on a failed verdict, so the verdict is read from the log
    passed=0
    if [ $kind = bench ]; then
      (cd "$tree" && $SIMULATE -f tb/cdr_rx_tb.f $KIT_MODELS --top cdr_rx_tb --seed $seed +seed=$seed $args +period_ns=7.5) > "$log" 2>&1
      code=$?
      grep -E '^(lane [0-3]:? (stops|held|hold of|LANE_STICKY|transitions back|bit 3|clears?|ring reset|frozen|FREQUENCY|[0-9]+ of)|after the loss|acquisition: .*return|BENCH)' "$log"
      grep -E "$bench_refused" "$log" | grep '^ERROR' | head -10
      if [ $code -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then passed=1; fi
      pattern=$bench_refused
    else
      (cd "$tree" && $SIMULATE -f tests/latency/latency.f $KIT_MODELS --top cdr_rx_latency_tb --seed $seed +lead_run $args) > "$log" 2>&1
      code=$?
      grep -E '^(LATENCY|latency: lane [0-3] corrupted)' "$log"
      grep -E "$lead_refused" "$log" | head -10
      if [ $code -eq 0 ] && grep -q '^LATENCY PASS' "$log"; then passed=1; fi
      pattern=$lead_refused
    fi
    seconds=$(( $(date +%s) - start ))

    # A pass run must pass, and a refuse run must fail on one of the named checks
    if [ "$mode" = pass ]; then
      if [ $passed -eq 1 ]; then
        echo "mo: $run, seed $seed passed in $seconds s"
      else
        echo "mo: $run, seed $seed FAILED in $seconds s, exit $code (see $log)"
        failed=$((failed + 1))
      fi
    else
      if [ $passed -eq 0 ] && grep -Eq "$pattern" "$log"; then
        echo "mo: $run, seed $seed refused in $seconds s, as it must"
      else
        echo "mo: $run, seed $seed NOT REFUSED in $seconds s, exit $code (see $log)"
        failed=$((failed + 1))
      fi
    fi
  done
done

if [ $failed -eq 0 ]; then
  echo "mo: PASS, $total of $total runs as expected ($mode)"
else
  echo "mo: FAIL, $failed of $total runs not as expected ($mode)"
  exit 1
fi
