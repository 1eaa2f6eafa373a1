#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
odb=${POWER_ODB:-$root/build/flow/3_place.odb}
spef=${POWER_SPEF:-}
revision=${POWER_RTL:-}
build=${POWER_BUILD:-$root/build/checks/power}
summary=${POWER_SUMMARY:-$root/build/checks/power.txt}
table=${POWER_TABLE:-$(dirname "$summary")/power_table.rst}
loads=(workload quarter idle)
mkdir -p "$build"
rm -f "$summary" "$table"
cd "$root"

fail() {
  echo "POWER FAIL: $*"
  exit 1
}

stage() {
  echo "$1 done after $(( $(date +%s) - start )) s"
}

# CORES
# CHECK_CORES is a taskset list. A load starts on the first core that is free.
cores=()
core_list=${CHECK_CORES:-12-14}
for part in ${core_list//,/ }; do
  [[ $part =~ ^[0-9]+(-[0-9]+)?$ ]] || fail "CHECK_CORES=$core_list is not a list of cores"
  cores+=($(seq "${part%-*}" "${part#*-}"))
done
[ ${#cores[@]} -gt 0 ] || fail "no core in CHECK_CORES"
core_list=$(IFS=,; echo "${cores[*]}")

each_load() {
  local -A core_of=()
  local free=("${cores[@]}") load pid
  for load in "${loads[@]}"; do
    if [ ${#free[@]} -eq 0 ]; then
      wait -n -p pid "${!core_of[@]}"
      free+=("${core_of[$pid]}")
      unset "core_of[$pid]"
    fi
    "$1" "$load" "${free[0]}" &
    core_of[$!]=${free[0]}
    free=("${free[@]:1}")
  done
  wait
}

for tool in verilator iverilog vvp openroad python3 git; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$odb" ] || fail "no database $odb"
[ -z "$spef" ] || [ -f "$spef" ] || fail "no parasitics file $spef"
echo "database $odb, written $(date -r "$odb" '+%Y-%m-%d %H:%M'), parasitics ${spef:-estimated from placement}, cores $core_list"
start=$(date +%s)

# BENCH SOURCES
# The bench must run on the RTL the database was built from, so POWER_RTL names its commit
# when the checkout has moved on.
if [ -n "$revision" ]; then
  bench_source=$build/source
  rm -rf "$bench_source"
  mkdir -p "$bench_source"
  git archive "$revision" design.json rtl tb | tar -x -C "$bench_source" || fail "no sources at $revision"
  rtl=$(git rev-parse --short "$revision")
else
  bench_source=$root
  rtl="$(git rev-parse --short HEAD) of the checkout"
  git diff --quiet HEAD -- design.json rtl tb || rtl="$rtl with local changes"
fi

# BENCH RUNS ON THE RTL
# The bench runs under Verilator, and a wrapper records the ports up to the end of each
# window. Verilator needs hours to build the netlist, so Icarus replays the record into
# it instead. The RTL build is not optimized because it runs for less than a second.
files=$(cd "$bench_source" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json unreadable"
(cd "$bench_source" && taskset -c "$core_list" verilator --binary --timing -j ${#cores[@]} --timescale 1ns/1ps -Wno-fatal \
  -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Irtl --top-module power_tb --Mdir "$build/record" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" tb/models/*.v $files tb/avellino_fps_tb.sv "$root/tests/power/power_tb.sv") \
  > "$build/record_build.log" 2>&1 || { grep -m 20 '%Error' "$build/record_build.log"; fail "Verilator build of the bench"; }

record() {
  taskset -c "$2" timeout 600 "$build/record/Vpower_tb" +verilator+seed+1 +test=$1 +power_load=$1 \
    +power_vectors="$build/$1.vectors" +period_ns=1.0 > "$build/$1.record.log" 2>&1
}
each_load record
for load in "${loads[@]}"; do
  grep '^POWER WINDOW' "$build/$load.record.log" | grep -v -e '^POWER WINDOW cycles' -e 'PASS'
  grep -q -e 'BENCH FAIL' -e '%Error' "$build/$load.record.log" && fail "$load: the bench failed, see $build/$load.record.log"
  grep -q '^POWER WINDOW PASS' "$build/$load.record.log" || fail "$load: no steady window, see $build/$load.record.log"
  window=$(awk '/^POWER WINDOW cycles/ { print $4, $5 }' "$build/$load.record.log")
  [ -n "$window" ] || fail "$load: window not reported"
  echo "$window" > "$build/$load.window"
done
stage "bench runs"

# NETLIST REPLAY
CHECK_CORES=$core_list tests/kit_netlist.sh "$odb" "$build" || fail "netlist for the simulation"
models=$(for model in "$bench_source"/tb/models/*.v; do grep -q "^module $(basename "$model" .v) " "$build/cells.v" || echo "$model"; done)
taskset -c "$core_list" iverilog -g2012 -o "$build/replay.vvp" -s power_replay "$build/cells.v" $models \
  "$build/netlist_rvt.v" tests/power/replay_tb.sv > "$build/replay_build.log" 2>&1 \
  || { grep -v sorry "$build/replay_build.log" | head -n 20; fail "Icarus build of the netlist"; }

replay() {
  local open close
  read -r open close < "$build/$1.window"
  rm -f "$build/$1.vcd" "$build/$1.pins.vcd" "$build/$1.pins.log"
  taskset -c "$2" timeout 2400 vvp -n "$build/replay.vvp" +vectors="$build/$1.vectors" +open=$open \
    +close=$close +dump="$build/$1.vcd" > "$build/$1.replay.log" 2>&1
  grep -q '^REPLAY PASS' "$build/$1.replay.log" || return
  taskset -c "$2" python3 tests/power/vcd_pins.py "$build/netlist.v" "$build/$1.vcd" "$build/$1.pins.vcd" \
    > "$build/$1.pins.log" 2>&1
  rm -f "$build/$1.vcd"
}
each_load replay
for load in "${loads[@]}"; do
  echo "$load: $(grep '^replayed' "$build/$load.replay.log")"
  grep -q '^REPLAY PASS' "$build/$load.replay.log" || fail "$load: $(grep -m 1 '^REPLAY FAIL' "$build/$load.replay.log" || echo "replay crashed"), see $build/$load.replay.log"
  grep -q 'pins declared$' "$build/$load.pins.log" || fail "$load: $(tail -n 1 "$build/$load.pins.log")"
done
stage "netlist replays"

# POWER AT TT
analyse() {
  rm -f "$build/$1.power.txt"
  POWER_ODB=$odb POWER_SPEF=$spef POWER_VCD="$build/$1.pins.vcd" POWER_SCOPE=power_replay/dut \
    POWER_RESULT="$build/$1.power.txt" PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 \
    taskset -c "$2" timeout 1800 openroad -no_init -exit -threads 1 tests/power/power.tcl \
    > "$build/$1.power.log" 2>&1
}
each_load analyse
for load in "${loads[@]}"; do
  grep '^standard cells' "$build/$load.power.log" | sed "s/^/$load: /"
  grep -q 'POWER FAIL' "$build/$load.power.log" && fail "$load: $(grep -m 1 'POWER FAIL' "$build/$load.power.log")"
  [ -s "$build/$load.power.txt" ] || fail "$load: $(grep -m 1 'Error' "$build/$load.power.log" || echo "no power figure"), see $build/$load.power.log"
done
stage "power analysis"

# TABLE
python3 tests/power/table.py "$build" "$table" "$summary" "${odb#$root/}" "${spef:+${spef#$root/}}" "$rtl"
status=$?
echo "run time $(( $(date +%s) - start )) s, table in $table, figures in $summary"
[ -s "$table" ] && [ -s "$summary" ] || fail "no table written"
[ $status -eq 0 ] || fail "a check above failed"
echo "POWER PASS"
