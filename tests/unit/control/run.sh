#!/bin/bash
# Build and run the control bring-up tests with Verilator
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build}/unit_control
tests=${TESTS:-"selfcheck aligned unaligned crossing concurrent contexts merge faults uncorrectable rejects limits invalidate stale core_reset mmu_reset stray latency abort_parked reset_sweep mixed monitors limits_late repeated inval_records sets fifo_depth"}
depths=${DEPTHS:-"48"}
seed=${SEED:-1}
mkdir -p "$build"

sources="$root/rtl/secded_pkg.sv"
for f in "$root"/rtl/*.sv; do
  [ "$(basename "$f")" = secded_pkg.sv ] || sources="$sources $f"
done
sources="$sources $root/rtl/sim/fakeregfile_32x46.sv $root/rtl/sim/fakeregfile_64x64.sv $root/rtl/sim/fakeregfile_128x64.sv"
sources="$sources $root/tests/unit/control/ICGx1_ASAP7_75t_R.sv $root/tests/unit/control/control_dut.sv"
sources="$sources $root/tests/unit/control/control_tb.sv"

passed=0
failed=0
for depth in $depths; do
  # Take the derivative's IOTLB and chunk FIFO at depth 64, and release 2.1's below it
  if [ "$depth" -eq 64 ]; then
    sets=128
    fifo=16
  else
    sets=64
    fifo=8
  fi
  echo "building depth $depth with $sets IOTLB sets and $fifo chunk records"
  obj="$build/depth_$depth"
  if ! verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
      --assert --top-module control_tb -I"$root/rtl" \
      -GTRACKER_DEPTH=$depth -GIOTLB_SETS=$sets -GCHUNK_FIFO_DEPTH=$fifo --Mdir "$obj" \
      -o control_tb $sources > "$build/build_$depth.log" 2>&1; then
    echo "FAIL build at depth $depth, see $build/build_$depth.log"
    failed=$((failed + 1))
    continue
  fi
  for test in $tests; do
    echo "running $test at depth $depth"
    log="$build/${test}_$depth.log"
    timeout 1200 "$obj/control_tb" +test=$test +seed=$seed > "$log" 2>&1
    if grep -q "^PASS $test" "$log" && ! grep -q -E "^FAIL|%Error|Assertion failed" "$log"; then
      echo "PASS $test depth $depth"
      passed=$((passed + 1))
    else
      echo "FAIL $test depth $depth, see $log"
      grep -m 5 -E "ERROR|%Error|Assertion|FAIL" "$log"
      failed=$((failed + 1))
    fi
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
