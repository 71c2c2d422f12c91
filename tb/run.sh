#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run its cases: tb/run.sh [RUN...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD_DIR:-build/tb}
period_ns=${PERIOD_NS:-1.25}
extra=()
if [ -n "${CASES:-}" ]; then
  extra+=("+cases=$CASES")
fi
runs=(workload idle partial_half partial_alt core_reset ring_reset divergence arith hazards banks launch random)
if [ $# -gt 0 ]; then
  runs=("$@")
fi
mkdir -p "$build/logs"

# RTL sources
if [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  rtl=($(ls rtl/*_pkg.sv 2>/dev/null) $(ls rtl/*.sv | grep -v '_pkg\.sv$'))
fi

# Simulation models of the macros
if compgen -G "rtl/macros/*.sv" > /dev/null; then
  rtl+=(rtl/macros/*.sv)
fi

# The kit's clock gate cell needs a simulation model unless the sources bring one.
models=()
if ! grep -qs "module[[:space:]]\+ICGx1_ASAP7_75t_L\b" "${rtl[@]}"; then
  cat > "$build/icg_model.sv" <<'EOF'
// Simulation model of the kit's integrated clock gate
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
  models=("$build/icg_model.sv")
fi

bench=(tb/front_end_model.sv tb/load_store_model.sv tb/ring_master.sv tb/interface_monitor.sv tb/ossa_simt_tb.sv)

echo "building the testbench"
build_start=$(date +%s.%N)
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
     --top-module ossa_simt_tb -Mdir "$build/obj" -o ossa_simt_tb \
     "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$build/logs/build.log" 2>&1; then
  tail -n 30 "$build/logs/build.log"
  echo "build failed, see $build/logs/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
printf "build took %.1f s\n" "$(echo "$(date +%s.%N) - $build_start" | bc)"

passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  log="$build/logs/$run.log"
  start=$(date +%s.%N)
  timeout 300 "$build/obj/ossa_simt_tb" "+test=$run" "${extra[@]}" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator's own closing lines start with "- ".
  last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
    printf "PASS  %-13s %6.2f s\n" "$run" "$seconds"
    passed=$((passed + 1))
  else
    reason=$(grep -m 1 -E "BENCH FAIL|%Error|Assertion" "$log" || tail -n 1 "$log")
    printf "FAIL  %-13s %6.2f s  %s\n" "$run" "$seconds" "$reason"
    failed=$((failed + 1))
  fi
done
printf "runs took %.1f s together\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
