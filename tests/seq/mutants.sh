#!/bin/sh
# Faults planted in the release 1.3 sources
# Usage: tests/seq/mutants.sh SOURCE BUILD_DIR FAULT_PATCH...
# Each patch names its files from the project's root and is applied with -p1 into a fresh copy of
# SOURCE. Its "says:" line holds the message that must refuse it.
# SIMULATE, KIT_MODELS and RUNS come from the make environment.
set -u

if [ $# -lt 3 ]; then
  echo "usage: $0 SOURCE BUILD_DIR FAULT_PATCH..." >&2
  exit 2
fi
source=$1
build=$2
shift 2
: "${RUNS:?RUNS is not set}"
here=$(cd "$(dirname "$0")" && pwd)
rm -rf "$build"
mkdir -p "$build/clean"

# Every run must pass on the clean sources first
if ! "$here/run.sh" "$source" "$build/clean" pass $RUNS > "$build/clean.out" 2>&1; then
  grep -E '^seq: ' "$build/clean.out"
  echo "mutants: FAIL, the clean sources fail a run"
  exit 1
fi
echo "mutants: clean sources pass$(echo " $RUNS" | tr -s ' ')"

missed=""
for fault in "$@"; do
  name=$(basename "$fault" .patch)
  says=$(sed -n 's/^says: //p' "$fault" | head -1)
  if [ -z "$says" ]; then
    echo "mutants: $name has no says line"
    missed="$missed $name"
    continue
  fi
  tree=$build/$name
  mkdir -p "$tree"
  cp -r "$source/rtl" "$source/tb" "$source/tests" "$tree/"
  if ! patch -s -p1 -d "$tree" < "$fault"; then
    echo "mutants: $name does not apply"
    exit 1
  fi

  # Try every run, so that the list shows all that catch the fault
  start=$(date +%s)
  caught=""
  for run in $RUNS; do
    if ! "$here/run.sh" "$tree" "$tree/logs" pass $run > "$tree/$run.out" 2>&1; then
      caught="$caught $run"
    fi
  done
  message=$(cat "$tree"/logs/*.log | grep -E '^ERROR' | grep -E -m 1 "$says")
  seconds=$(( $(date +%s) - start ))
  if [ -n "$caught" ] && [ -n "$message" ]; then
    echo "mutants: $name refused by$caught in $seconds s"
    echo "  $message"
  elif [ -n "$caught" ]; then
    echo "mutants: $name refused by$caught, but without \"$says\""
    missed="$missed $name"
  else
    echo "mutants: $name SURVIVED"
    missed="$missed $name"
  fi
done

if [ -n "$missed" ]; then
  echo "mutants: FAIL, not refused as listed:$missed"
  exit 1
fi
echo "mutants: PASS, every fault refused with its message"
