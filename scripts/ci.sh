#!/bin/bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
mkdir -p build/logs
results=build/logs/ci_results.txt
: > "$results"

# Run one step and keep its verdict
step() {
  name=$1
  shift
  echo "=== $name"
  start=$(date +%s)
  if "$@"; then
    echo "=== $name passed in $(( $(date +%s) - start )) s"
    echo "passed $name" >> "$results"
  else
    echo "=== $name FAILED in $(( $(date +%s) - start )) s"
    echo "failed $name" >> "$results"
  fi
}

# Start the single-thread simulations beside the rest
# They take one core each, so they run while sign-off and the flow use the
# thread count given.
simulations=build/logs/ci_simulations.log
(
  step model make model-check
  step unit make unit
  step xcheck make xcheck
  step large-xcheck make xcheck DESIGN=bathinda_dma_large
  step skew tb/run.sh reset_gates
  step large-skew env DESIGN=bathinda_dma_large tb/run.sh reset_gates
) > "$simulations" 2>&1 &
simulations_pid=$!

# Build the derivative beside release 2.1
# Its chain takes two threads fewer, which leaves cores for the
# simulations.
large_threads=$(( threads > 3 ? threads - 2 : 1 ))
large=build/logs/ci_large.log
(
  design="DESIGN=bathinda_dma_large THREADS=$large_threads"
  step large-function make function $design
  step large-flow make place $design
  step large-floorplan make check-floorplan $design
  step large-equivalence make equivalence $design
  step large-early make early $design
) > "$large" 2>&1 &
large_pid=$!

step function make function THREADS=$threads
step flow make place THREADS=$threads
step floorplan make check-floorplan THREADS=$threads
step equivalence make equivalence THREADS=$threads
step early make early THREADS=$threads

# Show the other chains' output once they end
echo "=== waiting for the derivative"
wait $large_pid
cat "$large"
echo "=== waiting for the simulations"
wait $simulations_pid
cat "$simulations"

passed=$(grep -c "^passed" "$results")
failed=$(grep -c "^failed" "$results")
[ "$failed" -gt 0 ] && echo "failed steps: $(grep "^failed" "$results" | cut -d' ' -f2 | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 16 ]
