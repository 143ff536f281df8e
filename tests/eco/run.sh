#!/bin/sh
# Release 1.1 bench and lead runs
# Usage: tests/eco/run.sh TREE LOG_DIR pass|refuse RUN...
# SIMULATE and KIT_MODELS come from the make environment.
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
mkdir -p "$logs"
logs=$(cd "$logs" && pwd)

# Messages of the checks that a refused run must print, unless REFUSED_BY names others
bench_refused='above the bound|no aligned output after the return|no alignment [0-9]+ within|after its loss|over the loss of lane|after the loss, alignment dropped|flagged symbols of the stopped lane|FREQUENCY moved|without transitions, the centre|too late to see the hold|unflagged as|no flagged symbol given|kept the lock, so|deskew_overflow at a lead of 464|not during acquisition|after the ring reset (returned|did not return), (dropped|taken) expected'
lead_refused='^ERROR edge [0-9]+: (lead of|lane [0-3] leads by|lane [0-3] LANE_STATUS|lane [0-3] refused|the alignment never searched|[0-9]+ deskew SRAM words|marker [0-9a-f]+ answered|deskew_overflow on lanes [01]+ and [0-9]+ alignment starts with no decision|[0-9]+ decisions answered wrongly|no decision of the alignment)'
if [ -n "${REFUSED_BY:-}" ]; then
  bench_refused=$REFUSED_BY
  lead_refused=$REFUSED_BY
fi

failed=0
total=0
for run in "$@"; do
  total=$((total + 1))

  # Bench runs, and lead runs by the skew of each lane
  case $run in
    loss_slow | loss_fast | loss_spread | loss_acquire | loss_lagging | thresholds_lagging | loss_short | reset_ring) kind=bench; args="+test=$run";;
    lead464) kind=lead; args="+skew1=464";;
    lead465 | lead473 | lead500 | lead505 | lead511)
      lead=${run#lead}
      kind=lead; args="+skew0=$lead +skew1=$lead +skew2=0 +skew3=$lead";;
    lead480_fast) kind=lead; args="+skew0=480 +skew1=480 +skew2=0 +skew3=480 +offset_ppm=300 +ssc_khz=33";;
    lead480_pair) kind=lead; args="+skew0=0 +skew1=517 +skew2=37 +skew3=131";;
    lead477_lane0) kind=lead; args="+skew0=0 +skew1=477 +skew2=477 +skew3=477";;
    lead505_fast) kind=lead; args="+skew0=505 +skew1=505 +skew2=0 +skew3=505 +offset_ppm=300 +ssc_khz=33";;
    lead505_lane0) kind=lead; args="+skew0=0 +skew1=505 +skew2=505 +skew3=505";;
    lead505_pair | lead511_pair)
      lead=${run#lead}
      kind=lead; args="+skew1=${lead%_pair}";;
    lead1000) kind=lead; args="+skew1=1000";;
    *) echo "eco: unknown run $run" >&2; exit 2;;
  esac
  log=$logs/$run.log
  echo "eco: $run, $args"
  start=$(date +%s)

  # The simulator ends with status 0 on BENCH FAIL, so the verdict is read from the log
  if [ $kind = bench ]; then
    (cd "$tree" && $SIMULATE -f tb/cdr_rx_tb.f $KIT_MODELS --top cdr_rx_tb --seed 1 $args +period_ns=7.5) > "$log" 2>&1
    code=$?
    grep -E '^(acquisition: .*(return|release|restart)|lane [0-3] (stops|transitions back|FREQUENCY)|after the (loss|restart)|loss of [0-9]+ cycles|[0-9]+ of 12 short|write in ring cycle|BENCH)' "$log"
    grep -E "$bench_refused" "$log" | head -10
    passed=0
    if [ $code -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then passed=1; fi
    pattern=$bench_refused
  else
    (cd "$tree" && $SIMULATE -f tests/latency/latency.f $KIT_MODELS --top cdr_rx_latency_tb --seed 1 +lead_run $args) > "$log" 2>&1
    code=$?
    grep -E '^LATENCY' "$log"
    grep -E "$lead_refused" "$log" | head -10
    passed=0
    if [ $code -eq 0 ] && grep -q '^LATENCY PASS' "$log"; then passed=1; fi
    pattern=$lead_refused
  fi
  seconds=$(( $(date +%s) - start ))

  # A pass run must pass, and a refuse run must fail on one of the new checks
  if [ "$mode" = pass ]; then
    if [ $passed -eq 1 ]; then
      echo "eco: $run passed in $seconds s"
    else
      echo "eco: $run FAILED in $seconds s, exit $code (see $log)"
      failed=$((failed + 1))
    fi
  else
    if [ $passed -eq 0 ] && grep -Eq "$pattern" "$log"; then
      echo "eco: $run refused in $seconds s, as it must"
    else
      echo "eco: $run NOT REFUSED in $seconds s, exit $code (see $log)"
      failed=$((failed + 1))
    fi
  fi
done

if [ $failed -eq 0 ]; then
  echo "eco: PASS, $total of $total runs as expected ($mode)"
else
  echo "eco: FAIL, $failed of $total runs not as expected ($mode)"
  exit 1
fi
