#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT="$ROOT/build/unit_lane/lane"
mkdir -p "$OUT"
cd "$ROOT"

SOURCES="rtl/fps_pkg.sv rtl/fps_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.v rtl/fps_distance_unit.sv rtl/fps_lane.sv tb/unit/fps_lane_tb.sv"
STATUS=0

for R in 1 2 3; do
  iverilog -g2012 -P fps_lane_tb.R=$R -o "$OUT/lane_r$R.vvp" -s fps_lane_tb $SOURCES > "$OUT/iverilog_build_r$R.log" 2>&1 || STATUS=1
  vvp -n "$OUT/lane_r$R.vvp" +segments=15 > "$OUT/iverilog_r$R.log" 2>&1 || STATUS=1
  grep -E "^(PASS|FAIL|ERROR|fps_)" "$OUT/iverilog_r$R.log" | head -n 20
  grep -q "^PASS fps_lane" "$OUT/iverilog_r$R.log" || STATUS=1

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -GR=$R --Mdir "$OUT/obj_r$R" \
    --top-module fps_lane_tb -o lane_tb $SOURCES > "$OUT/verilator_build_r$R.log" 2>&1 || STATUS=1
  "$OUT/obj_r$R/lane_tb" > "$OUT/verilator_r$R.log" 2>&1 || STATUS=1
  grep -E "^(PASS|FAIL|ERROR|fps_)" "$OUT/verilator_r$R.log" | head -n 20
  grep -q "^PASS fps_lane" "$OUT/verilator_r$R.log" || STATUS=1
done

exit $STATUS
