#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${HELD_BUILD:-$root/build/checks/held_operands}
rtl=${HELD_RTL:-$root/rtl}
cores=(13 14)
loads=(idle quarter)
mkdir -p "$build"
cd "$root"

fail() {
  echo "HELD OPERANDS FAIL: $*"
  exit 1
}

for tool in verilator python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
files=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("design.json"))["files"]))' "$rtl") \
  || fail "design.json unreadable"

# BENCH BUILD
# Only the lane operand registers, their valids, hold and the lane clock are traced.
python3 tests/held_operands/held.py config > "$build/trace.vlt" || fail "tracing configuration"
rm -rf "$build/obj"
taskset -c "${cores[0]},${cores[1]}" verilator --binary --timing --trace -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint \
  -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -I"$rtl" --top-module held_tb --Mdir "$build/obj" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" "$build/trace.vlt" tb/models/*.v $files tb/avellino_fps_tb.sv \
  tests/held_operands/held_tb.sv > "$build/build.log" 2>&1 \
  || { grep -m 20 '%Error' "$build/build.log"; fail "Verilator build of the bench"; }

# LOADS
for index in 0 1; do
  load=${loads[$index]}
  rm -f "$build/$load.vcd"
  taskset -c "${cores[$index]}" timeout 600 "$build/obj/Vheld_tb" +verilator+seed+1 +test=$load +period_ns=1.0 \
    +trace="$build/$load.vcd" > "$build/$load.log" 2>&1 &
done
wait
for load in "${loads[@]}"; do
  grep -q -e 'BENCH FAIL' -e '%Error' "$build/$load.log" && fail "$load: the bench failed, see $build/$load.log"
  grep -q '^BENCH PASS' "$build/$load.log" || fail "$load: the bench did not finish, see $build/$load.log"
  [ -s "$build/$load.vcd" ] || fail "$load: no trace $build/$load.vcd"
done

# TOGGLES WHILE IDLE
status=0
for load in "${loads[@]}"; do
  taskset -c "${cores[0]}" python3 tests/held_operands/held.py $load "$build/$load.vcd" > "$build/$load.count" 2>&1
  result=$?
  cat "$build/$load.count"
  case $result in
    0) ;;
    1) status=1 ;;
    *) fail "$load: $(grep -m 1 -e '^FAIL' -e 'Error' "$build/$load.count" || echo "the trace reader crashed")" ;;
  esac
done
[ $status -eq 0 ] || fail "operand registers of idle stages toggled"
echo "HELD OPERANDS PASS"
