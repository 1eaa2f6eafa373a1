#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT="$ROOT/build/unit_lane/distance_unit"
mkdir -p "$OUT"
cd "$ROOT"

SOURCES="rtl/fps_pkg.sv rtl/fps_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.v rtl/fps_distance_unit.sv tb/unit/fps_distance_unit_tb.sv"
STATUS=0

iverilog -g2012 -o "$OUT/distance_unit.vvp" -s fps_distance_unit_tb $SOURCES > "$OUT/iverilog_build.log" 2>&1 || STATUS=1
vvp -n "$OUT/distance_unit.vvp" +segments=60 > "$OUT/iverilog.log" 2>&1 || STATUS=1
grep -E "^(PASS|FAIL|ERROR|fps_)" "$OUT/iverilog.log" | head -n 20
grep -q "^PASS fps_distance_unit" "$OUT/iverilog.log" || STATUS=1

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --Mdir "$OUT/obj" \
  --top-module fps_distance_unit_tb -o distance_unit_tb $SOURCES > "$OUT/verilator_build.log" 2>&1 || STATUS=1
"$OUT/obj/distance_unit_tb" > "$OUT/verilator.log" 2>&1 || STATUS=1
grep -E "^(PASS|FAIL|ERROR|fps_)" "$OUT/verilator.log" | head -n 20
grep -q "^PASS fps_distance_unit" "$OUT/verilator.log" || STATUS=1

exit $STATUS
