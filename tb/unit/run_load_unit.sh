#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT="$ROOT/build/unit_lane/load_unit"
mkdir -p "$OUT"
cd "$ROOT"

SOURCES="rtl/fps_pkg.sv rtl/fps_clock_gate.sv rtl/fps_register_copy.sv tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v
  rtl/fps_sram_256x128.sv rtl/fps_load_unit.sv tb/unit/fps_load_unit_tb.sv"
STATUS=0

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --Mdir "$OUT/obj" \
  --top-module fps_load_unit_tb -o load_unit_tb $SOURCES > "$OUT/verilator_build.log" 2>&1 || STATUS=1
"$OUT/obj/load_unit_tb" > "$OUT/verilator.log" 2>&1 || STATUS=1
grep -E "^(PASS|FAIL|ERROR|fps_)" "$OUT/verilator.log" | head -n 20
grep -q "^PASS fps_load_unit" "$OUT/verilator.log" || STATUS=1

iverilog -g2012 -o "$OUT/load_unit.vvp" -s fps_load_unit_tb $SOURCES > "$OUT/iverilog_build.log" 2>&1 || STATUS=1
vvp -n "$OUT/load_unit.vvp" > "$OUT/iverilog.log" 2>&1 || STATUS=1
grep -E "^(PASS|FAIL|ERROR|fps_)" "$OUT/iverilog.log" | head -n 20
grep -q "^PASS fps_load_unit" "$OUT/iverilog.log" || STATUS=1

exit $STATUS
