#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
views=${VIEWS:-$root/build/flow/views}
build=${VIEWS_BUILD:-$root/build/checks/views}
parts=${VIEWS_PARTS:-layout sdc models}
cores=${CHECK_CORES:-12-13}
all_corners=(slow typical fast)
corners=(${VIEWS_CORNERS:-${all_corners[*]}})
modes=(func shift)
openroad_command=(taskset -c $cores timeout 1200 openroad -no_init -exit -threads 2)
sta_command=(taskset -c $cores timeout 600 sta -no_init -exit -threads 2)
mkdir -p "$build"
cd "$root"
failures=()
read_back=()
not_read=()

fail() {
  echo "FAIL $*"
  failures+=("$*")
}

for tool in openroad sta python3; do
  command -v $tool > /dev/null || { echo "VIEWS FAIL: $tool is not installed"; exit 1; }
done
python3 -c 'import klayout.db' 2> /dev/null || { echo "VIEWS FAIL: no klayout Python module"; exit 1; }

# FILES
files=(avellino_fps.gds avellino_fps.lef avellino_fps.v avellino_fps_physical.v avellino_fps.spef)
for corner in "${all_corners[@]}"; do
  files+=(avellino_fps_$corner.lib avellino_fps_${corner}_early.lib)
done
for mode in "${modes[@]}"; do
  files+=(avellino_fps_$mode.sdc)
done
echo "views in $views"
for file in "${files[@]}"; do
  if [ -s "$views/$file" ]; then
    echo "  $file, $(stat -c %s "$views/$file") bytes, written $(date -r "$views/$file" '+%Y-%m-%d %H:%M')"
  else
    fail "$file is missing or empty"
  fi
done

# LAYOUT
if [[ " $parts " == *" layout "* ]]; then
  if timeout 600 taskset -c $cores python3 tests/views/layout.py "$views/avellino_fps.lef" "$views/avellino_fps.gds" \
      > "$build/layout.log" 2>&1; then
    read_back+=("LEF and GDS: pins, size and the open M7 stripes")
  else
    fail "LEF against GDS, see $build/layout.log"
  fi
  cat "$build/layout.log"
else
  not_read+=("LEF and GDS (VIEWS_PARTS=$parts)")
fi

# SDC
# Each SDC stands alone and reads on the final netlist in OpenSTA without a single
# warning.
if [[ " $parts " == *" sdc "* ]]; then
  for mode in "${modes[@]}"; do
    sdc=$views/avellino_fps_$mode.sdc
    log=$build/sdc_$mode.log
    outside=$(grep -n -E '(^|[[:space:];])source[[:space:]]|/opt/|reference_pin' "$sdc")
    if [ -n "$outside" ]; then
      fail "$mode SDC does not stand alone: $(echo "$outside" | head -n 1)"
    fi
    VIEWS=$views VIEW_SDC=$sdc "${sta_command[@]}" tests/views/sdc.tcl > "$log" 2>&1
    status=$?
    warnings=$(sed -n '/^SDC READ BEGIN$/,/^SDC READ END$/p' "$log" | grep -c -i -E 'warning|error')
    if [ $status -ne 0 ] || ! grep -q '^SDC READ END$' "$log"; then
      fail "$mode SDC: OpenSTA stopped (status $status), see $log"
      tail -n 3 "$log"
    elif [ "$warnings" -ne 0 ]; then
      fail "$mode SDC: $warnings warnings on the final netlist, see $log"
      sed -n '/^SDC READ BEGIN$/,/^SDC READ END$/p' "$log" | grep -i -E 'warning|error' | head -n 5
    else
      echo "$mode SDC: $(wc -l < "$sdc") lines read on avellino_fps.v with no warning, $(grep '^clocks:' "$log")"
      read_back+=("$mode SDC on the final netlist")
    fi
  done
else
  not_read+=("SDC (VIEWS_PARTS=$parts)")
fi

# TIMING MODELS
# The routed design's slacks at each corner, with the SDC's derates, against those of
# its late and early models in a probe.
if [[ " $parts " == *" models "* ]]; then
  for corner in "${corners[@]}"; do
    figures=$build/design_$corner.txt
    rm -f "$figures"
    VIEWS=$views VIEW_CORNER=$corner VIEW_BUILD=$build VIEW_FIGURES=$figures \
      "${openroad_command[@]}" tests/views/design.tcl > "$build/design_$corner.log" 2>&1
    status=$?
    grep -E 'unannotated|^design at' "$build/design_$corner.log" | cut -c 1-160
    if [ $status -ne 0 ] || [ ! -s "$figures" ]; then
      fail "routed design at $corner (status $status), see $build/design_$corner.log"
      grep -m 3 -E 'Error|ERROR' "$build/design_$corner.log"
      continue
    fi
    if grep -q -E '\[WARNING (STA|ODB|ORD)' "$build/design_$corner.log"; then
      fail "routed design at $corner read with warnings, see $build/design_$corner.log"
      grep -m 3 -E '\[WARNING' "$build/design_$corner.log"
    fi
    log=$build/model_$corner.log
    VIEWS=$views VIEW_CORNER=$corner VIEW_BUILD=$build VIEW_FIGURES=$figures \
      "${sta_command[@]}" tests/views/model.tcl > "$log" 2>&1
    status=$?
    warnings=$(sed -n '/^MODEL READ BEGIN$/,/^MODEL READ END$/p' "$log" | grep -c -i -E 'warning|error')
    grep -E '^(slow|typical|fast) |^MODEL' "$log" | grep -v 'READ'
    if [ $status -ne 0 ] || ! grep -q "^MODEL $corner" "$log"; then
      fail "model at $corner: OpenSTA stopped (status $status), see $log"
      tail -n 3 "$log"
    elif [ "$warnings" -ne 0 ]; then
      fail "model at $corner: $warnings warnings while reading it, see $log"
    elif ! grep -q "^MODEL $corner PASS" "$log"; then
      fail "model at $corner: arcs beyond the tolerance"
    else
      read_back+=("$corner late and early models against the routed netlist and SPEF")
    fi
  done
  for corner in "${all_corners[@]}"; do
    if [[ " ${corners[*]} " != *" $corner "* ]]; then
      not_read+=("$corner models (VIEWS_CORNERS=${corners[*]})")
    fi
  done
else
  not_read+=("timing models and SPEF (VIEWS_PARTS=$parts)")
fi

# SUMMARY
not_read+=("avellino_fps_physical.v: written only; its filler and tap cells have no timing view")
not_read+=("GDS shapes other than pins and M7: sign-off's drc and lvs judge them")
for item in "${read_back[@]}"; do
  echo "read back: $item"
done
for item in "${not_read[@]}"; do
  echo "not read back: $item"
done
if [ ${#failures[@]} -ne 0 ]; then
  echo "VIEWS FAIL: ${#failures[@]} failures, first: ${failures[0]}"
  exit 1
fi
echo "VIEWS PASS: ${#read_back[@]} read-backs"
