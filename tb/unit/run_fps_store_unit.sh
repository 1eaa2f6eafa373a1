#!/bin/bash
set -euo pipefail
source "$(dirname "$0")/unit_common.sh"
out=$root/build/unit_select/fps_store_unit
mkdir -p "$out"
check_unit fps_store_unit "$out"
run_bench fps_store_unit_tb "$out" "$root/rtl/fps_store_unit.sv"
