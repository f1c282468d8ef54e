#!/usr/bin/env bash
# Build the testbench once and play every run
set -uo pipefail
cd "$(dirname "$0")/.."

# Pick the design, release 2.1 unless DESIGN, or make's DESIGN_TOP and BUILD_DIR, name the derivative
design=${DESIGN:-${DESIGN_TOP:-bathinda_dma}}
case "$design" in
  bathinda_dma) description=design.json; build=${BUILD:-${BUILD_DIR:-build}}/tb ;;
  bathinda_dma_large) description=design_large.json; build=${BUILD:-${BUILD_DIR:-build/large}}/tb ;;
  *) echo "unknown design $design"; exit 1 ;;
esac
period=${PERIOD_NS:-1.25}
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

# Read one list of the design description, as "files" or "bench.plusargs"
description_list() {
  python3 -c 'import json, sys
value = json.load(open(sys.argv[1]))
for key in sys.argv[2].split("."):
    value = value.get(key) or []
for item in value:
    print(item)' "$description" "$1"
}

# Take the runs from the design description, as sign-off does
mapfile -t runs < <(description_list bench.plusargs)
echo "testing $design from $description in $build"

# The reset skew runs play the bench inside tb/reset_skew_tb.sv, which delays chosen reset synchronizers
skew_runs=(
  "+test=reset_gates +late=logic"
  "+test=reset_gates +late=gates"
  "+test=reset_gates +late=logic +mmu_period_ns=3.333"
  "+test=reset_gates +late=gates +mmu_period_ns=3.333"
)

# Pick runs by the tests they hold, as in "tb/run.sh cases stress"
pick() {
  local run name
  for run in "$@"; do
    for name in "${names[@]}"; do
      case "$run" in
        "+test=$name"* | "+test="*",$name"*) echo "$run"; break ;;
      esac
    done
  done
}

if [ $# -gt 0 ]; then
  names=("$@")
  mapfile -t runs < <(pick "${runs[@]}")
  mapfile -t skew_runs < <(pick "${skew_runs[@]}")
fi

# Gather the sources, include folders and the bench's defines
{
  description_list files
  ls rtl/sim/*.sv
  echo "$cells"
  description_list bench.files
  description_list inc | sed 's/^/-I/'
  description_list bench.inc | sed 's/^/-I/'
  description_list bench.defines | sed 's/^/+define+/'
} > "$build/files.f"

# Build the bench, and the skew harness beside it when a skew run is chosen
build_top() {
  verilator --binary --timing -Wno-fatal -Wno-ZERODLY --top-module "$1" -j 2 \
    -f "$build/files.f" "${@:3}" --Mdir "$build/$2" -o "$1" > "$build/$2.log" 2>&1
}

echo "building the testbench"
start=$(date +%s)
build_top bathinda_dma_tb obj &
bench_build=$!
if [ ${#skew_runs[@]} -gt 0 ]; then
  build_top reset_skew_tb skew_obj tb/reset_skew_tb.sv &
  skew_build=$!
fi
if ! wait $bench_build; then
  tail -30 "$build/obj.log"
  echo "build failed"
  exit 1
fi
if [ ${#skew_runs[@]} -gt 0 ] && ! wait $skew_build; then
  tail -30 "$build/skew_obj.log"
  echo "skew harness build failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Port widths of the engine must match the interface, which the testbench declares
if grep -E "Pin connection|PINMISSING|PINNOTFOUND" "$build/obj.log" | grep -q "bathinda_dma_tb.sv"; then
  grep -E "Pin connection|PINMISSING|PINNOTFOUND" "$build/obj.log" | grep "bathinda_dma_tb.sv"
  echo "engine ports differ from the interface"
  exit 1
fi
echo "engine ports match the interface"

# Play one run from the project root with the clock period last, as sign-off does
failed=0
play() {
  local binary=$1 run=$2 name log run_start seconds verdict
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$binary" $run +period_ns="$period" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  [ -z "$verdict" ] && verdict="BENCH FAIL (no verdict)"
  if [ "$binary" != "$build/obj/bathinda_dma_tb" ] && ! grep -q "^SKEW PASS" "$log"; then
    verdict="$verdict, SKEW FAIL"
  fi
  case "$verdict" in *FAIL*) failed=$((failed + 1)) ;; esac
  grep -h -E "^FIGURE|^reset_skew: .* apart" "$log" | sed 's/^/    /'
  printf '%-58s %-24s %6.1f s\n' "$name" "$verdict" "$seconds"
}

total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  play "$build/obj/bathinda_dma_tb" "$run"
done
printf 'all runs of %s: %.1f s at %s ns\n' "$design" "$(echo "$(date +%s.%N) - $total_start" | bc)" "$period"
for run in "${skew_runs[@]}"; do
  play "$build/skew_obj/reset_skew_tb" "$run"
done
echo "$failed failed"
[ "$failed" -eq 0 ]
