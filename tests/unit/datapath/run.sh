#!/bin/sh
# Line datapath unit tests

set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/datapath
BUILD=${BUILD_DIR:-$ROOT/build}/unit_datapath
RTL=$ROOT/rtl
KIT_CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
JOBS=2

# Treat a missing tool or cell model as a failure
if ! command -v verilator >/dev/null 2>&1; then
  echo "FAIL verilator not found"
  exit 1
fi
if [ ! -f "$KIT_CELLS" ]; then
  echo "FAIL clock gate cell model not found at $KIT_CELLS"
  exit 1
fi

mkdir -p "$BUILD"
failures=0

# Run only the testbenches named on the command line, as in "run.sh tb_async_fifo", without the lint
chosen=" $* "

# Lint one top with all warnings on
lint() {
  [ "$chosen" = "  " ] || return 0
  top=$1
  shift
  echo "lint $top"
  if ! verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module "$top" \
      "$HERE/kit_cells.vlt" "$@" > "$BUILD/lint_$top.log" 2>&1; then
    cat "$BUILD/lint_$top.log"
    echo "FAIL lint $top"
    failures=$((failures + 1))
  fi
}

lint port_buffer "$RTL/port_buffer.sv"
lint read_datapath "$RTL/secded_pkg.sv" "$RTL/read_datapath.sv"
lint output_buffer "$RTL/output_buffer.sv"
lint write_datapath "$RTL/secded_pkg.sv" "$RTL/write_datapath.sv"
lint staging_buffer "$RTL/staging_buffer.sv" "$RTL/clock_gate.sv" "$RTL/ram_2p_128x64.sv" \
  "$RTL/sim/fakeregfile_128x64.sv" "$KIT_CELLS"
lint ram_2p_32x46 "$RTL/ram_2p_32x46.sv" "$RTL/sim/fakeregfile_32x46.sv"
lint async_fifo "$RTL/bit_sync.sv" "$RTL/async_fifo.sv"

# Build and run one testbench
run() {
  top=$1
  shift
  case "$chosen" in "  " | *" $top "*) ;; *) return ;; esac
  echo "build $top"
  rm -rf "$BUILD/$top"
  if ! verilator --binary -j $JOBS --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --timescale 1ns/1ps --top-module "$top" --Mdir "$BUILD/$top" -o sim \
      "$@" > "$BUILD/$top.build.log" 2>&1; then
    tail -20 "$BUILD/$top.build.log"
    echo "FAIL $top did not build"
    failures=$((failures + 1))
    return
  fi
  echo "run $top"
  "$BUILD/$top/sim" > "$BUILD/$top.log" 2>&1
  grep -v '^- ' "$BUILD/$top.log"
  if ! grep -q "^PASS $top" "$BUILD/$top.log"; then
    failures=$((failures + 1))
  fi
}

run tb_secded "$RTL/secded_pkg.sv" "$HERE/tb_secded.sv"
run tb_read_datapath "$RTL/secded_pkg.sv" "$RTL/read_datapath.sv" "$HERE/tb_read_datapath.sv"
run tb_port_buffer "$RTL/port_buffer.sv" "$RTL/output_buffer.sv" "$HERE/tb_port_buffer.sv"
run tb_output_buffer "$RTL/port_buffer.sv" "$RTL/output_buffer.sv" "$HERE/tb_port_buffer.sv" "$HERE/tb_output_buffer.sv"
run tb_line_datapath "$RTL/secded_pkg.sv" "$RTL/read_datapath.sv" "$RTL/staging_buffer.sv" \
  "$RTL/write_datapath.sv" "$RTL/clock_gate.sv" "$RTL/ram_2p_128x64.sv" \
  "$RTL/sim/fakeregfile_128x64.sv" "$KIT_CELLS" "$HERE/tb_line_datapath.sv"
run tb_async_fifo "$RTL/bit_sync.sv" "$RTL/async_fifo.sv" "$HERE/tb_async_fifo.sv"

if [ $failures -eq 0 ]; then
  echo "PASS datapath unit tests"
  exit 0
fi
echo "FAIL datapath unit tests ($failures failed)"
exit 1
