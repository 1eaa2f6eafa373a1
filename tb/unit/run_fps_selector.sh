#!/bin/bash
# Builds and runs the fps_selector unit test with Verilator.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit_select/fps_selector
mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal --assert \
  --top-module fps_selector_tb -Mdir "$out" -o sim \
  "$root/rtl/fps_pkg.sv" "$root/rtl/fps_clock_gate.sv" "$root/tb/models/ICGx1_ASAP7_75t_R.v" \
  "$root/rtl/fps_selector.sv" "$root/tb/unit/fps_selector_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }
timeout 600 "$out/sim" "+verilator+seed+${SEED:-1}" | tee "$out/run.log"
grep -q "^PASS" "$out/run.log"
