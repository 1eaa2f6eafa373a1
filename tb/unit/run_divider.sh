#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT="$ROOT/build/unit_regs/divider"
CASES=${CASES:-100000}
SEED=${SEED:-1}
mkdir -p "$OUT"
cd "$ROOT"

SOURCES="rtl/fps_pkg.sv rtl/fps_divider.sv tb/unit/fps_divider_tb.sv"
STATUS=0

iverilog -g2012 -o "$OUT/divider.vvp" -s fps_divider_tb $SOURCES
vvp -n "$OUT/divider.vvp" +cases="$CASES" +seed="$SEED" | tee "$OUT/iverilog.log"
grep -q "^PASS fps_divider" "$OUT/iverilog.log" || STATUS=1

verilator --binary -Wno-fatal -Wno-lint -Wno-style --timing -O2 --Mdir "$OUT/obj" \
  --top-module fps_divider_tb -o divider_tb $SOURCES > "$OUT/verilator_build.log" 2>&1
"$OUT/obj/divider_tb" +cases="$CASES" +seed="$SEED" | tee "$OUT/verilator.log"
grep -q "^PASS fps_divider" "$OUT/verilator.log" || STATUS=1

exit $STATUS
