#!/bin/bash
set -euo pipefail
source "$(dirname "$0")/unit_common.sh"
out=$root/build/unit_select/fps_splitter
mkdir -p "$out"
check_unit fps_splitter "$out"
run_bench fps_splitter_tb "$out" "$root/rtl/fps_selector.sv" "$root/rtl/fps_splitter.sv" "$root/rtl/fps_store_unit.sv"
