#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT="$ROOT/build/unit_regs/xcheck"
mkdir -p "$OUT"
cd "$ROOT"

iverilog -g2012 -o "$OUT/xcheck.vvp" -s fps_xcheck_tb rtl/fps_pkg.sv rtl/fps_sync.sv rtl/fps_reset_sync.sv rtl/fps_register_copy.sv \
  tb/models/TIEHIx1_ASAP7_75t_R.v tb/models/TIELOx1_ASAP7_75t_R.v rtl/fps_version_ties.sv \
  rtl/fps_reg_port.sv rtl/fps_job_control.sv rtl/fps_divider.sv tb/unit/fps_xcheck_tb.sv
vvp -n "$OUT/xcheck.vvp" | tee "$OUT/iverilog.log"
grep -q "^PASS fps_xcheck" "$OUT/iverilog.log"
