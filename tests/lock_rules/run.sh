#!/bin/sh
# Lock and snapshot rule runs
# Usage: tests/lock_rules/run.sh TREE LOG_DIR pass|refuse TEST...
# TEST is line_held, error_run, snapshot or copy. SIMULATE and KIT_MODELS come from the make environment.
# RUNS picks some of a test's runs, EXTRA_ARGS is added to every run, and REFUSED_BY replaces the
# messages that a refused run must print, each of them, separated by semicolons.
# A pass needs the PASS verdict of every run. A refusal needs a verdict from every run, and the FAIL
# verdict with every message from each run that must see the fault.
set -u

if [ $# -lt 4 ]; then
  echo "usage: $0 TREE LOG_DIR pass|refuse TEST..." >&2
  exit 2
fi
tree=$1
logs=$2
mode=$3
shift 3
: "${SIMULATE:?SIMULATE is not set}"
: "${KIT_MODELS:?KIT_MODELS is not set}"
case $mode in
  pass | refuse) ;;
  *) echo "lock rules: mode $mode, pass or refuse expected" >&2; exit 2;;
esac
extra=${EXTRA_ARGS:-}
mkdir -p "$logs"
logs=$(cd "$logs" && pwd)

# A run that takes longer than this has hung
wall_limit=900

status=0
for test in "$@"; do
  # Pick the top, its runs, the runs that must see the fault and the messages that show it
  case $test in
    line_held)
      top=cdr_rx_line_held_tb; verdict=LINE_HELD; runs="high low core_reset"; refusing="high core_reset"
      messages='bits 2:0 clear expected on a held line;SYMBOL_ERRORS [0-9]+, 0 expected on a held line;comma aligner locked in [0-9]+ cycles';;
    error_run)
      top=cdr_rx_error_run_tb; verdict=ERROR_RUN; runs=all; refusing=all
      messages='kept its lock through 16 consecutive code errors, the last in slot 0 with a code in slot 1;LANE_STICKY 00 after 16 consecutive code errors, lock_lost expected';;
    snapshot)
      top=cdr_rx_snapshot_tb; verdict=SNAPSHOT; runs=all; refusing=all
      messages='held word changed from [0-9a-f]+ to [0-9a-f]+ without a capture;ring side loads [0-9a-f]+, which was held at none of the last captures';;
    copy)
      top=cdr_rx_copy_tb; verdict=COPY; runs=all; refusing=all
      messages='lane [0-3] held set changed from [0-9a-f]+ to [0-9a-f]+ without a start outside reset;root held set changed from [0-9a-f]+ to [0-9a-f]+ without a start outside reset';;
    *) echo "lock rules: unknown test $test" >&2; exit 2;;
  esac
  if [ -n "${RUNS:-}" ]; then
    runs=$RUNS
    refusing=$RUNS
  fi
  if [ -n "${REFUSED_BY:-}" ]; then
    messages=$REFUSED_BY
  fi

  failed=""
  silent=""
  unexplained=""
  for run in $runs; do
    if [ "$run" = all ]; then
      args="$extra"
      log=$logs/$test.log
      name=$test
    else
      args="+case=$run${extra:+ $extra}"
      log=$logs/$test.$run.log
      name="$test, $run"
    fi
    echo "lock rules: $name${extra:+, $extra}, sources in $tree"
    start=$(date +%s)
    (cd "$tree" && timeout $wall_limit $SIMULATE -f tests/lock_rules/lock_rules.f $KIT_MODELS --top $top --seed 1 $args) > "$log" 2>&1
    code=$?
    grep -v ': warning: ' "$log"
    echo "lock rules: $name took $(( $(date +%s) - start )) s, exit $code"

    # Read the verdict, since a crash or a hang gives none
    if [ $code -eq 0 ] && grep -q "^$verdict PASS" "$log" && ! grep -q "^$verdict FAIL" "$log"; then
      continue
    fi
    if [ $code -eq 0 ] || ! grep -q "^$verdict FAIL" "$log"; then
      silent="$silent $run"
      continue
    fi
    failed="$failed $run"

    # A run that must see the fault names it with every message
    case " $refusing " in
      *" $run "*)
        missing=$(echo "$messages" | tr ';' '\n' | while read -r message; do
          grep -E '^ERROR[ :]' "$log" | grep -q -E "$message" || echo "$message"
        done)
        if [ -n "$missing" ]; then
          echo "lock rules: $name gave no ERROR line with: $(echo "$missing" | paste -s -d ';' -)"
          unexplained="$unexplained $run"
        fi;;
    esac
  done

  # Judge the test
  if [ -z "$failed" ] && [ -z "$silent" ]; then
    echo "$verdict PASS"
  else
    echo "$verdict FAIL${failed:+, failed:$failed}${silent:+, no verdict:$silent}"
  fi
  if [ $mode = pass ]; then
    if [ -n "$failed" ] || [ -n "$silent" ]; then
      status=1
    fi
    continue
  fi
  passing=""
  for run in $refusing; do
    case " $failed " in
      *" $run "*) ;;
      *) passing="$passing $run";;
    esac
  done
  if [ -n "$silent" ] || [ -n "$passing" ] || [ -n "$unexplained" ]; then
    echo "lock rules: $test not refused as it must be${passing:+, not failed:$passing}${silent:+, no verdict:$silent}${unexplained:+, a message missing:$unexplained}"
    status=1
  else
    echo "lock rules: $test refused, as it must"
  fi
done
exit $status
