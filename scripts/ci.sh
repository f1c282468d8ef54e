#!/bin/bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
passed=0
failed=0
failures=""

# Run one step and keep its verdict
step() {
  name=$1
  shift
  echo "=== $name"
  start=$(date +%s)
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name FAILED in $(( $(date +%s) - start )) s"
  fi
}

step model make model-check
step unit make unit
step xcheck make xcheck
step function make function THREADS=$threads
step flow make place THREADS=$threads
step floorplan make check-floorplan THREADS=$threads
step equivalence make equivalence THREADS=$threads
step early make early THREADS=$threads

[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
