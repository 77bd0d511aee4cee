#!/bin/sh
# Build and run the lane testbench for each multiply-add count, then once with a reset in mid-traffic
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/lane}
COUNTS=${COUNTS:-"1 2 3"}
RESET_COUNTS=${RESET_COUNTS-2}
RESET_AT=${RESET_AT:-1500}
SEED=${SEED:-1}

# Lane sources with the memory and clock-gate models
SOURCES="$ROOT/rtl/tes_pkg.sv $ROOT/rtl/tes_clock_gate.sv $ROOT/tb/models/icg_model.sv"
SOURCES="$SOURCES $ROOT/rtl/macros/fakeram_256x64.sv"
SOURCES="$SOURCES $ROOT/rtl/lane_fp_mul.sv $ROOT/rtl/lane_fp_add.sv $ROOT/rtl/lane_fma.sv"
SOURCES="$SOURCES $ROOT/rtl/lane_combine.sv $ROOT/rtl/lane_weights.sv"
SOURCES="$SOURCES $ROOT/rtl/lane_bank_ram.sv $ROOT/rtl/lane_fill.sv $ROOT/rtl/lane_gather.sv"
SOURCES="$SOURCES $ROOT/rtl/lane_result.sv $ROOT/rtl/kura_lane.sv $ROOT/tb/unit/lane/lane_tb.sv"

run() {
  count=$1
  reset_at=$2
  name=fma$count-reset$reset_at
  echo "lane test: NUM_FMA $count, reset at cycle $reset_at (0 for none)"
  python3 "$ROOT/tb/unit/lane/lane_vectors.py" --num-fma "$count" --seed "$SEED" "$BUILD/vectors$count"

  echo "lane test: building $name"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module lane_tb -GNUM_FMA_TB="$count" -GRESET_AT="$reset_at" -GVECTORS="\"$BUILD/vectors$count\"" \
    --Mdir "$BUILD/obj-$name" -o lane_tb $SOURCES > "$BUILD/build-$name.log" 2>&1 \
    || { cat "$BUILD/build-$name.log"; exit 1; }

  echo "lane test: running $name"
  "$BUILD/obj-$name/lane_tb" | grep -v "^- " | tee "$BUILD/run-$name.log"
  grep -q "lane tb: PASS" "$BUILD/run-$name.log"
}

for count in $COUNTS; do
  run "$count" 0
done
for count in $RESET_COUNTS; do
  run "$count" "$RESET_AT"
done
# Run once more in four-state logic, from unknown flops
echo "lane test: four-state run in Icarus, NUM_FMA 2"
python3 "$ROOT/tb/unit/lane/lane_vectors.py" --num-fma 2 --seed "$SEED" "$BUILD/vectors2"
mkdir -p "$BUILD/icarus"
iverilog -g2012 -o "$BUILD/icarus/lane_tb" -P lane_tb.VECTORS=\"$BUILD/vectors2\" $SOURCES \
  > "$BUILD/icarus/build.log" 2>&1 || { cat "$BUILD/icarus/build.log"; exit 1; }
(cd "$BUILD/icarus" && vvp -n lane_tb) | tee "$BUILD/run-icarus.log"
grep -q "lane tb: PASS" "$BUILD/run-icarus.log"

echo "lane test: all runs pass"
