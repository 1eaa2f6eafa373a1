#!/bin/bash
set -euo pipefail
source "$(dirname "$0")/unit_common.sh"
out=$root/build/unit_select/fps_selector
mkdir -p "$out"
check_unit fps_selector "$out"
run_bench fps_selector_tb "$out" "$root/rtl/fps_selector.sv"
