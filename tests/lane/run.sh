#!/bin/sh
# Builds the lane testbench with Verilator and runs it on the committed vectors.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/lane/sim}
vectors=${VECTORS:-$root/tests/cases/lane_vectors.hex}
mkdir -p "$build"

# The clock gate wrapper instantiates a kit cell, so the bench brings a model of it.
cat > "$build/icg_model.sv" <<'EOF'
// Simulation model of the kit's integrated clock gate
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
EOF

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-DECLFILENAME \
  --top-module lane_tb -Mdir "$build" -o lane_tb \
  "$build/icg_model.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/int_unit.sv" \
  "$root/rtl/fma_unit.sv" \
  "$root/rtl/lane.sv" \
  "$root/tests/lane/lane_tb.sv" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$build/lane_tb" +vectors="$vectors" > "$build/run.log" 2>&1 || true
grep -v '^- ' "$build/run.log" > "$build/summary.log" || true
cat "$build/summary.log"

# a run that ends without its count has failed
last=$(tail -n 1 "$build/summary.log")
case "$last" in
  *" passed, 0 failed") exit 0 ;;
  *" passed, "*" failed") exit 1 ;;
  *) echo "0 passed, 1 failed"; exit 1 ;;
esac
