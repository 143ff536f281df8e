#!/bin/sh
# Faults planted in the sources
# Usage: tests/eco/mutants.sh SOURCE BUILD_DIR FAULT_PATCH...
# Each patch names its files from the project's root and is applied with -p1 into a copy of
# SOURCE. SIMULATE, KIT_MODELS and RUNS come from the make
# environment.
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

# Only the runs that pass on the clean sources can show a fault
clean=""
unclean=""
for run in $RUNS; do
  if "$here/run.sh" "$source" "$build/clean" pass $run > "$build/clean/$run.out" 2>&1; then
    clean="$clean $run"
    echo "mutants: clean sources pass $run"
  else
    unclean="$unclean $run"
    echo "mutants: clean sources FAIL $run, so it is left out"
  fi
done

survivors=""
for fault in "$@"; do
  name=$(basename "$fault" .patch)
  tree=$build/$name
  mkdir -p "$tree"
  cp -r "$source/rtl" "$source/tb" "$source/tests" "$tree/"
  if ! patch -s -p1 -d "$tree" < "$fault"; then
    echo "mutants: $name does not apply"
    exit 1
  fi

  # Try every clean run, so that the table shows all that catch the fault
  start=$(date +%s)
  caught=""
  for run in $clean; do
    if ! "$here/run.sh" "$tree" "$tree/logs" pass $run > "$tree/$run.out" 2>&1; then
      caught="$caught $run"
    fi
  done
  seconds=$(( $(date +%s) - start ))
  if [ -n "$caught" ]; then
    echo "mutants: $name caught by$caught ($seconds s)"
  else
    echo "mutants: $name SURVIVED ($seconds s)"
    survivors="$survivors $name"
  fi
done

if [ -n "$survivors" ] || [ -n "$unclean" ]; then
  echo "mutants: FAIL, survivors:${survivors:- none}, runs failing on the clean sources:${unclean:- none}"
  exit 1
fi
echo "mutants: PASS, every fault caught"
