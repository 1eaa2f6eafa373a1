#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
odb=${POWER_ODB:-$root/build/flow/3_place.odb}
spef=${POWER_SPEF:-}
build=${POWER_BUILD:-$root/build/checks/power}
summary=${POWER_SUMMARY:-$root/build/checks/power.txt}
cores=(12 13 14)
loads=(workload quarter idle)
idle_limit=15
quarter_limit=45
mkdir -p "$build"
rm -f "$summary"
cd "$root"

fail() {
  echo "POWER FAIL: $*"
  exit 1
}

stage() {
  echo "$1 done after $(( $(date +%s) - start )) s"
}

for tool in verilator iverilog vvp openroad python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$odb" ] || fail "no database $odb"
[ -z "$spef" ] || [ -f "$spef" ] || fail "no parasitics file $spef"
echo "database $odb, written $(date -r "$odb" '+%Y-%m-%d %H:%M'), parasitics ${spef:-estimated from placement}"
start=$(date +%s)

# BENCH RUNS ON THE RTL
# The bench runs under Verilator, and a wrapper records the ports up to the end of each
# window. Verilator needs hours to build the netlist, so Icarus replays the record into
# it instead. The RTL build is not optimized because it runs for less than a second.
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "design.json unreadable"
taskset -c "${cores[0]}-${cores[2]}" verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Irtl --top-module power_tb --Mdir "$build/record" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  tb/models/*.v $files tb/avellino_fps_tb.sv tests/power/power_tb.sv > "$build/record_build.log" 2>&1 \
  || { grep -m 20 '%Error' "$build/record_build.log"; fail "Verilator build of the bench"; }
for index in 0 1 2; do
  load=${loads[$index]}
  taskset -c "${cores[$index]}" timeout 600 "$build/record/Vpower_tb" +verilator+seed+1 +test=$load +power_load=$load \
    +power_vectors="$build/$load.vectors" +period_ns=1.0 > "$build/$load.record.log" 2>&1 &
done
wait
for load in "${loads[@]}"; do
  grep '^POWER WINDOW' "$build/$load.record.log" | grep -v -e 'cycles' -e 'PASS'
  grep -q -e 'BENCH FAIL' -e '%Error' "$build/$load.record.log" && fail "$load: the bench failed, see $build/$load.record.log"
  grep -q '^POWER WINDOW PASS' "$build/$load.record.log" || fail "$load: no steady window, see $build/$load.record.log"
  window=$(awk '/^POWER WINDOW cycles/ { print $4, $5 }' "$build/$load.record.log")
  [ -n "$window" ] || fail "$load: window not reported"
  echo "$window" > "$build/$load.window"
done
stage "bench runs"

# NETLIST REPLAY
tests/kit_netlist.sh "$odb" "$build" || fail "netlist for the simulation"
taskset -c "${cores[0]}" iverilog -g2012 -o "$build/replay.vvp" -s power_replay "$build/cells.v" tb/models/*.v \
  "$build/netlist_rvt.v" tests/power/replay_tb.sv > "$build/replay_build.log" 2>&1 \
  || { grep -v sorry "$build/replay_build.log" | head -n 20; fail "Icarus build of the netlist"; }
for index in 0 1 2; do
  load=${loads[$index]}
  read -r open close < "$build/$load.window"
  rm -f "$build/$load.vcd"
  taskset -c "${cores[$index]}" timeout 2400 vvp -n "$build/replay.vvp" +vectors="$build/$load.vectors" +open=$open \
    +close=$close +dump="$build/$load.vcd" > "$build/$load.replay.log" 2>&1 &
done
wait
for load in "${loads[@]}"; do
  echo "$load: $(grep '^replayed' "$build/$load.replay.log")"
  grep -q '^REPLAY PASS' "$build/$load.replay.log" || fail "$load: $(grep -m 1 '^REPLAY FAIL' "$build/$load.replay.log" || echo "replay crashed"), see $build/$load.replay.log"
  taskset -c "${cores[0]}" python3 tests/power/vcd_pins.py "$build/netlist.v" "$build/$load.vcd" "$build/$load.pins.vcd" \
    > "$build/$load.pins.log" 2>&1 || fail "$load: $(tail -n 1 "$build/$load.pins.log")"
  rm -f "$build/$load.vcd"
done
stage "netlist replays"

# POWER AT TT
for index in 0 1 2; do
  load=${loads[$index]}
  rm -f "$build/$load.power.txt"
  POWER_ODB=$odb POWER_SPEF=$spef POWER_VCD="$build/$load.pins.vcd" POWER_SCOPE=power_replay/dut \
    POWER_RESULT="$build/$load.power.txt" PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 \
    taskset -c "${cores[$index]}" timeout 1800 openroad -no_init -exit -threads 1 tests/power/power.tcl \
    > "$build/$load.power.log" 2>&1 &
done
wait
for load in "${loads[@]}"; do
  grep '^standard cells' "$build/$load.power.log" | sed "s/^/$load: /"
  [ -s "$build/$load.power.txt" ] || fail "$load: $(grep -m 1 -e 'POWER FAIL' -e 'Error' "$build/$load.power.log" || echo "no power figure"), see $build/$load.power.log"
  grep -q 'POWER FAIL' "$build/$load.power.log" && fail "$load: $(grep -m 1 'POWER FAIL' "$build/$load.power.log")"
done
stage "power analysis"

# FIGURES
figure() {
  awk -v key="$2" '$1 == key { print $2 }' "$build/$1.power.txt"
}
workload=$(figure workload cells_mw)
quarter=$(figure quarter cells_mw)
idle=$(figure idle cells_mw)
[ -n "$workload" ] && [ -n "$quarter" ] && [ -n "$idle" ] || fail "a power figure is missing"
awk -v w="$workload" 'BEGIN { exit !(w > 0) }' || fail "workload power is $workload mW"
{
  echo "database $odb ($(date -r "$odb" '+%Y-%m-%d %H:%M'))"
  echo "parasitics ${spef:-estimated from placement}"
  echo "corner TT, 0.7 V, 25 C; standard cells only, macros left out"
  for load in "${loads[@]}"; do
    read -r open close < "$build/$load.window"
    printf '%-8s %9.4f mW  window core cycles %d to %d, macros %.4f mW left out\n' "$load" "$(figure $load cells_mw)" \
      "$open" "$close" "$(figure $load macro_mw)"
  done
  awk -v w="$workload" -v q="$quarter" -v i="$idle" 'BEGIN {
    printf "FIGURE power_workload_mw %.4f\n", w
    printf "FIGURE power_quarter_mw %.4f\n", q
    printf "FIGURE power_idle_mw %.4f\n", i
    printf "FIGURE ratio_idle_pct %.2f\n", 100 * i / w
    printf "FIGURE ratio_quarter_pct %.2f\n", 100 * q / w
  }'
} > "$summary"
cat "$summary"

status=0
awk -v w="$workload" -v i="$idle" -v limit=$idle_limit 'BEGIN { exit !(100 * i / w <= limit) }' \
  && echo "PASS idle power is at most $idle_limit% of the workload's" \
  || { echo "FAIL idle power is over $idle_limit% of the workload's"; status=1; }
awk -v w="$workload" -v q="$quarter" -v limit=$quarter_limit 'BEGIN { exit !(100 * q / w <= limit) }' \
  && echo "PASS quarter-load power is at most $quarter_limit% of the workload's" \
  || { echo "FAIL quarter-load power is over $quarter_limit% of the workload's"; status=1; }
echo "run time $(( $(date +%s) - start )) s, figures in $summary"
[ $status -eq 0 ] || fail "a ratio is over its target"
echo "POWER PASS"
