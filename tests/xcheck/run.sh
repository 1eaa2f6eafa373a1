#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${XCHECK_BUILD:-$root/build/checks/xcheck}
rtl=${XCHECK_RTL:-$root/rtl}
core=${CHECK_CORES:-12-14}
core=${core%%[-,]*}
mkdir -p "$build"
cd "$root"

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "Icarus Verilog is not installed"
files=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("design.json"))["files"]))' "$rtl") \
  || fail "design.json unreadable"

# BUILD
# Icarus reports the partial sensitivity of some always_comb blocks as "sorry"; those lines are
# not errors, so only the exit code counts.
taskset -c "$core" iverilog -g2012 -o "$build/xcheck.vvp" -s xcheck_tb -I"$rtl" tb/models/*.v $files tests/xcheck/xcheck_tb.sv \
  > "$build/build.log" 2>&1 || { grep -v 'sorry: constant selects' "$build/build.log" | head -n 20; fail "Icarus build"; }

# RUN
start=$(date +%s)
taskset -c "$core" timeout 600 vvp -n "$build/xcheck.vvp" > "$build/run.log" 2>&1
status=$?
grep -v -e '^WARNING: .*readmemh' -e '\$finish called' -e '^XCHECK' "$build/run.log"
echo "run time $(( $(date +%s) - start )) s, log $build/run.log"
[ $status -eq 0 ] || fail "simulation exited with $status"
verdict=$(grep '^XCHECK' "$build/run.log" | tail -n 1)
[ -n "$verdict" ] || fail "no verdict, see $build/run.log"
[ "$verdict" = "XCHECK PASS" ] || fail "${verdict#XCHECK FAIL: }"
echo "XCHECK PASS"
