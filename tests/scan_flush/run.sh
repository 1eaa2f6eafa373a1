#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
odb=${SCAN_ODB:-$root/build/flow/3_place.odb}
build=${SCAN_BUILD:-$root/build/checks/scan_flush}
cores=${CHECK_CORES:-12-14}
mkdir -p "$build"
cd "$root"

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$odb" ] || fail "no database $odb"
echo "database $odb, written $(date -r "$odb" '+%Y-%m-%d %H:%M')"
start=$(date +%s)

# CHAINS
SCAN_ODB=$odb SCAN_OUT=$build taskset -c "$cores" openroad -no_init -exit -threads 3 tests/scan_flush/trace_chains.tcl \
  > "$build/trace.log" 2>&1
status=$?
grep -e '^flops' -e '^CHAIN PROBLEM' "$build/trace.log"
[ $status -eq 0 ] || fail "chain trace, see $build/trace.log"
[ "$(wc -l < "$build/chains.txt")" -eq 16 ] || fail "chain trace gave $(wc -l < "$build/chains.txt") chains"

# NETLIST AND CELL MODELS
tests/kit_netlist.sh "$odb" "$build" || fail "netlist for the simulation"

# SIMULATION
# The bench's models of cells that the kit also models (the tie cells) are left out.
models=$(for model in tb/models/*.v; do grep -q "^module $(basename "$model" .v) " "$build/cells.v" || echo "$model"; done)
taskset -c "${cores%%[-,]*}" iverilog -g2012 -o "$build/scan.vvp" -s scan_flush_tb "$build/cells.v" $models \
  "$build/netlist_rvt.v" tests/scan_flush/scan_flush_tb.sv > "$build/build.log" 2>&1 \
  || { grep -v sorry "$build/build.log" | head -n 20; fail "Icarus build"; }
taskset -c "${cores%%[-,]*}" timeout 900 vvp -n "$build/scan.vvp" +chains="$build/chains.txt" > "$build/run.log" 2>&1
status=$?
grep -v -e '\$finish called' -e '^SCAN' "$build/run.log"
echo "run time $(( $(date +%s) - start )) s, log $build/run.log"
[ $status -eq 0 ] || fail "simulation exited with $status"
verdict=$(grep '^SCAN' "$build/run.log" | tail -n 1)
[ -n "$verdict" ] || fail "no verdict, see $build/run.log"
[ "$verdict" = "SCAN PASS" ] || fail "${verdict#SCAN FAIL: }"
echo "SCAN PASS"
