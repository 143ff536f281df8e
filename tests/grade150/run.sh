#!/bin/sh
# Latency test on the 150 MHz line
# Usage: tests/grade150/run.sh TREE LOG_DIR RUN...
# SIMULATE and KIT_MODELS come from the make environment. GRADE150_MHZ sets core_clk (default 150),
# GRADE150_PERIODS the SSC periods that the test requires (default 3).
set -u

if [ $# -lt 3 ]; then
  echo "usage: $0 TREE LOG_DIR RUN..." >&2
  exit 2
fi
tree=$1
logs=$2
shift 2
: "${SIMULATE:?SIMULATE is not set}"
: "${KIT_MODELS:?KIT_MODELS is not set}"
mhz=${GRADE150_MHZ:-150}
periods=${GRADE150_PERIODS:-3}
mkdir -p "$logs"
logs=$(cd "$logs" && pwd)

# Clock period of the grade, in ns
period=$(awk "BEGIN { printf \"%.12f\", 1000 / $mhz }")

status=0
for run in "$@"; do
  # Lines by offset and SSC frequency, and the bad cases on the fast 30 kHz line
  extra=""
  scale=1
  cycles=16000
  clock="+period_ns=$period"
  case $run in
    fast30) ppm=300; khz=30;;
    fast33) ppm=300; khz=33;;
    slow30) ppm=-300; khz=30;;
    slow33) ppm=-300; khz=33;;
    symbol) ppm=300; khz=30; extra="+corrupt_lane=2";;
    short) ppm=300; khz=30; cycles=14000;;
    spread) ppm=300; khz=30; scale=0;;
    clock) ppm=300; khz=30; clock="";;
    *) echo "grade150: unknown run $run" >&2; exit 2;;
  esac

  # The line counts its spread in 7.5 ns cycles, so its SSC frequency is scaled by period / 7.5
  if [ $scale -eq 1 ]; then
    line_khz=$(awk "BEGIN { printf \"%.12f\", $khz * 1000 / ($mhz * 7.5) }")
  else
    line_khz=$khz
  fi
  args="+offset_ppm=$ppm +ssc_khz=$line_khz +cycles=$cycles +min_ssc_periods=$periods${clock:+ $clock}${extra:+ $extra}"
  log=$logs/$run.log
  echo "grade150: $run, $ppm ppm, $khz kHz at $mhz MHz, $args"
  echo "grade150: $run, $ppm ppm, $khz kHz, core_clk $mhz MHz, line ssc_khz $line_khz" > "$log"

  # Keep the simulator's status in the log, where the judge reads it beside the verdict
  start=$(date +%s)
  (cd "$tree" && $SIMULATE -f tests/latency/latency.f $KIT_MODELS --top cdr_rx_latency_tb --seed 1 $args) >> "$log" 2>&1
  code=$?
  echo "grade150: simulator exit $code" >> "$log"
  grep -E '^(lane [0-3]: word|latency: first aligned|latency: lane [0-3] samples|LATENCY (core_clk|cycles|symbols|elastic|loop|pipeline|PASS|FAIL))' "$log"
  grep -E '^ERROR' "$log" | head -5
  echo "grade150: $run took $(( $(date +%s) - start )) s"
  [ $code -eq 0 ] || status=1
done
exit $status
