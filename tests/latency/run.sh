#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/latency
mkdir -p "$build"
files=$(python3 -c 'import json; print(" ".join(json.load(open("'"$root"'/design.json"))["files"]))')

cd "$root"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -Irtl --top-module latency_tb --Mdir "$build/obj" tb/models/*.v $files tb/avellino_fps_tb.sv tests/latency/latency_tb.sv \
  > "$build/build.log" 2>&1 || { grep -m 20 '%Error' "$build/build.log"; exit 1; }

status=0
for run in "+test=outstall" "+test=stalls +seed=1" "+test=workload"; do
  "$build/obj/Vlatency_tb" +verilator+seed+1 $run +period_ns=1.0 ${LATENCY_LIMIT:+"+latency_limit=$LATENCY_LIMIT"} > "$build/run.log" 2>&1 || true
  summary=$(grep '^LATENCY' "$build/run.log" || true)
  echo "$run: $(echo "$summary" | head -n 1)"
  grep -q '^BENCH PASS' "$build/run.log" || { echo "  bench did not pass"; status=1; }
  echo "$summary" | grep -q '^LATENCY PASS' || { echo "$summary" | tail -n 1; status=1; }
done
exit $status
