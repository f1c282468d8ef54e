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
  step skew tb/run.sh reset_gates
) > "$simulations" 2>&1 &
simulations_pid=$!

step function make function THREADS=$threads
step flow make place THREADS=$threads
step floorplan make check-floorplan THREADS=$threads
step equivalence make equivalence THREADS=$threads
step early make early THREADS=$threads

# Show the simulations' output once they end
echo "=== waiting for the simulations"
wait $simulations_pid
cat "$simulations"

passed=$(grep -c "^passed" "$results")
failed=$(grep -c "^failed" "$results")
[ "$failed" -gt 0 ] && echo "failed steps: $(grep "^failed" "$results" | cut -d' ' -f2 | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 9 ]
