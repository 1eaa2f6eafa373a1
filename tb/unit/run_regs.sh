#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT="$ROOT/build/unit_regs/regs"
ITERATIONS=${ITERATIONS:-20}
mkdir -p "$OUT"
cd "$ROOT"

SOURCES="tb/models/TIEHIx1_ASAP7_75t_R.v tb/models/TIELOx1_ASAP7_75t_R.v rtl/fps_sync.sv rtl/fps_reset_sync.sv rtl/fps_version_ties.sv rtl/fps_reg_port.sv rtl/fps_job_control.sv tb/unit/fps_regs_tb.sv"
STATUS=0

iverilog -g2012 -o "$OUT/regs.vvp" -s fps_regs_tb $SOURCES
verilator --binary -Wno-fatal -Wno-lint -Wno-style --timing -O2 --Mdir "$OUT/obj" \
  --top-module fps_regs_tb -o regs_tb $SOURCES > "$OUT/verilator_build.log" 2>&1

# Seed and register clock half period in ps (the core clock is 1 ns).
for RUN in "1 2500" "2 2437" "3 2563" "4 2501"; do
  set -- $RUN
  LOG="$OUT/iverilog_$1.log"
  vvp -n "$OUT/regs.vvp" +seed="$1" +cfg_half="$2" +iterations="$ITERATIONS" > "$LOG"
  grep -E "^(PASS|FAIL)" "$LOG" | sed "s/^/iverilog seed $1 cfg_half $2: /"
  grep -q "^PASS fps_regs" "$LOG" || STATUS=1
  LOG="$OUT/verilator_$1.log"
  "$OUT/obj/regs_tb" +seed="$1" +cfg_half="$2" +iterations="$ITERATIONS" > "$LOG"
  grep -E "^(PASS|FAIL)" "$LOG" | sed "s/^/verilator seed $1 cfg_half $2: /"
  grep -q "^PASS fps_regs" "$LOG" || STATUS=1
done

exit $STATUS
