#!/bin/sh
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT="$ROOT/build/unit_lane/lint"
mkdir -p "$OUT"
cd "$ROOT"

: "${FLOW_HOME:?FLOW_HOME must point at the flow with the ASAP7 platform}"
LIB="$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
MODEL="tb/models/ICGx1_ASAP7_75t_R.v"
COMMON="rtl/fps_pkg.sv rtl/fps_clock_gate.sv"
STATUS=0

check() {
  name=$1
  shift
  if "$@" > "$OUT/$name.log" 2>&1; then
    echo "ok   $name"
  else
    echo "FAIL $name (see $OUT/$name.log)"
    STATUS=1
  fi
}

# LINT
for R in 1 2 3; do
  check "verilator_lane_r$R" verilator --lint-only -Wall -GR=$R tb/unit/lane_lint.vlt $COMMON $MODEL \
    rtl/fps_distance_unit.sv rtl/fps_lane.sv --top-module fps_lane
done
check verilator_distance_unit verilator --lint-only -Wall tb/unit/lane_lint.vlt $COMMON $MODEL \
  rtl/fps_distance_unit.sv --top-module fps_distance_unit
check verilator_load_unit verilator --lint-only -Wall tb/unit/lane_lint.vlt $COMMON $MODEL \
  rtl/fps_load_unit.sv --top-module fps_load_unit

# ICARUS
for top in fps_load_unit fps_lane fps_distance_unit; do
  check "iverilog_$top" iverilog -g2012 -o "$OUT/$top.vvp" -s $top $COMMON $MODEL \
    rtl/fps_distance_unit.sv rtl/fps_lane.sv rtl/fps_load_unit.sv
done

# SYNTHESIS
# The clock gate cell comes from the kit's liberty, so any latch left is a design latch.
for top in fps_load_unit fps_lane fps_distance_unit; do
  check "yosys_$top" yosys -l "$OUT/yosys_$top.full.log" -p "read_liberty -lib $LIB; \
    read_slang $COMMON rtl/fps_distance_unit.sv rtl/fps_lane.sv rtl/fps_load_unit.sv --top $top; \
    synth -top $top; select -assert-none t:\$*latch* t:\$_DLATCH*; stat"
done

exit $STATUS
