#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${SHARES_NETLIST:-$root/build/flow/3_place.odb}
case $netlist in
  *.odb) odb=${SHARES_ODB:-$netlist} ;;
  *) odb=${SHARES_ODB:-$root/build/flow/3_place.odb} ;;
esac
build=${SHARES_BUILD:-$root/build/checks/shares}
platform_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$build"
cd "$root"

fail() {
  echo "SHARES FAIL: $*"
  exit 1
}

command -v openroad > /dev/null || fail "openroad is not installed"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$odb" ] || fail "no database $odb"
echo "netlist $netlist, written $(date -r "$netlist" '+%Y-%m-%d %H:%M')"
echo "database $odb, written $(date -r "$odb" '+%Y-%m-%d %H:%M')"

SHARES_NETLIST=$netlist SHARES_ODB=$odb PLATFORM_DIR=$platform_dir \
  taskset -c "${CHECK_CORES:-12-14}" openroad -no_init -exit -threads 3 tests/shares/shares.tcl > "$build/shares.log" 2>&1
status=$?
grep -v -e '^OpenROAD' -e '^Features' -e '^This program' -e '^Components' -e '^\[INFO' -e '^\[WARNING ORD-2011\]' -e '^SHARES' "$build/shares.log"
verdict=$(grep '^SHARES' "$build/shares.log" | tail -n 1)
[ $status -eq 0 ] && [ "$verdict" = "SHARES PASS" ] || fail "${verdict:+${verdict#SHARES FAIL: }, }see $build/shares.log"
echo "SHARES PASS"
