#!/usr/bin/env bash
# Build the testbench once and play every run
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}/tb
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

runs=(
  "+test=workload"
  "+test=miss"
  "+test=cases"
  "+test=copies"
  "+test=errors"
  "+test=inval"
  "+test=ordering"
  "+test=stress +seed=1"
  "+test=stress +seed=7"
  "+test=reset_core,reset_both,reset_core_late_response +seed=3"
  "+test=reset_mmu"
  "+test=reset_core,reset_mmu,reset_both,reset_core_late_response +seed=5 +mmu_period_ns=3.333"
)

# Pick runs by the tests they hold, as in "tb/run.sh cases stress"
if [ $# -gt 0 ]; then
  chosen=()
  for run in "${runs[@]}"; do
    for name in "$@"; do
      case "$run" in
        "+test=$name"* | "+test="*",$name"*) chosen+=("$run"); break ;;
      esac
    done
  done
  runs=("${chosen[@]}")
fi

# Gather the sources
{
  python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]'
  ls rtl/sim/*.sv
  echo "$cells"
  echo tb/bathinda_dma_tb_pkg.sv
  echo tb/handshake_monitor.sv
  echo tb/slice_model.sv
  echo tb/mmu_model.sv
  echo tb/bathinda_dma_tb.sv
} > "$build/files.f"

# Build
echo "building the testbench"
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-ZERODLY --top-module bathinda_dma_tb -j 2 \
    -f "$build/files.f" --Mdir "$build/obj" -o bathinda_dma_tb > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "build failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Port widths of the engine must match the interface, which the testbench declares
if grep -E "Pin connection|PINMISSING|PINNOTFOUND" "$build/build.log" | grep -q "bathinda_dma_tb.sv"; then
  grep -E "Pin connection|PINMISSING|PINNOTFOUND" "$build/build.log" | grep "bathinda_dma_tb.sv"
  echo "engine ports differ from the interface"
  exit 1
fi
echo "engine ports match the interface"

# Run each entry as the sign-off does, from the project root with the clock period last
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/bathinda_dma_tb" $run +period_ns=1.25 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  [ -z "$verdict" ] && verdict="BENCH FAIL (no verdict)"
  case "$verdict" in *PASS*) ;; *) failed=$((failed + 1)) ;; esac
  grep -h "^FIGURE" "$log" | sed 's/^/    /'
  printf '%-58s %-24s %6.1f s\n' "$name" "$verdict" "$seconds"
done
printf 'all runs: %.1f s, %d failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
[ "$failed" -eq 0 ]
