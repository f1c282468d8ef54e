#!/bin/sh
# Scan shift simulation inputs

set -u
export LC_ALL=C

if [ $# -ne 2 ]; then
  echo "usage: tests/scan/run.sh NETLIST OUT_DIR" >&2
  exit 2
fi
NETLIST=$1
OUT=$2
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
KIT=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
KIT_FILES="asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v"
MACRO_MODELS=$(ls "$ROOT"/rtl/sim/*.sv 2>/dev/null)

fail() {
  echo "Scan: $1"
  echo "SCAN FAIL"
  exit 1
}

# Check the inputs
[ -f "$NETLIST" ] || fail "no netlist at $NETLIST"
[ -n "$MACRO_MODELS" ] || fail "no macro models in rtl/sim"
for file in $KIT_FILES; do
  [ -f "$KIT/$file" ] || fail "no cell model $KIT/$file"
done
mkdir -p "$OUT/cells" || fail "cannot make $OUT/cells"
NETLIST=$(cd "$(dirname "$NETLIST")" && pwd)/$(basename "$NETLIST")
OUT=$(cd "$OUT" && pwd)

# Make a model set for each threshold flavor of the netlist
# The kit has Verilog for its RVT cells alone. The LVT and SLVT cells have the
# same functions, so their models are the RVT files with the cell names renamed.
flavors=$(grep -oE '^ *[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' "$NETLIST" | sed -E 's/.*_ASAP7_75t_([A-Z]+) $/\1/' | sort -u)
[ -n "$flavors" ] || fail "no ASAP7 cells in $NETLIST"
models=""
for flavor in $flavors; do
  for file in $KIT_FILES; do
    if [ "$flavor" = R ]; then
      models="$models $KIT/$file"
    else
      copy=$OUT/cells/${flavor}_$file
      sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$KIT/$file" > "$copy" || fail "cannot write $copy"
      models="$models $copy"
    fi
  done
  echo "Scan: cell models for flavor $flavor"
done

# Check that every cell of the netlist has a model
grep -hE '^ *module +[A-Za-z0-9_]+' $models $MACRO_MODELS | sed -E 's/^ *module +([A-Za-z0-9_]+).*/\1/' | sort -u > "$OUT/modules.txt"
grep -E '^ +[A-Za-z_][A-Za-z0-9_]* +\S+ +\(' "$NETLIST" | awk '{print $1}' | sort -u > "$OUT/cells.txt"
missing=$(comm -23 "$OUT/cells.txt" "$OUT/modules.txt")
[ -z "$missing" ] || fail "no model for $(echo $missing | head -c 300)"
echo "Scan: $(wc -l < "$OUT/cells.txt") cell types in $NETLIST, each with a model"

# List the files in compile order
{
  for file in $models $MACRO_MODELS; do
    echo "$file"
  done
  echo "$NETLIST"
  echo "$ROOT/tests/scan/scan_tb.sv"
} > "$OUT/files.f"
echo "Scan: wrote $OUT/files.f"
