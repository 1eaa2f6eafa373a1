root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
base_sources=("$root/rtl/fps_pkg.sv" "$root/rtl/fps_clock_gate.sv" "$root/rtl/fps_register_copy.sv")
icg_model=$root/tb/models/ICGx1_ASAP7_75t_R.v

# Lint, then synthesis with the clock gate cell as a black box and no latch allowed.
check_unit() {
  local unit=$1 out=$2
  verilator --lint-only -Wall "$root/tb/unit/lint.vlt" "${base_sources[@]}" "$icg_model" \
    "$root/rtl/$unit.sv" --top-module "$unit" > "$out/lint.log" 2>&1 \
    || { cat "$out/lint.log"; echo "FAIL $unit lint"; return 1; }
  yosys -q -l "$out/yosys.log" -p "read_verilog -lib $icg_model; \
    read_slang ${base_sources[*]} $root/rtl/$unit.sv --top $unit; \
    synth -top $unit -flatten; select -assert-none t:\$dlatch t:\$_DLATCH*; stat" > /dev/null 2>&1 \
    || { tail -20 "$out/yosys.log"; echo "FAIL $unit synthesis"; return 1; }
  iverilog -g2012 -o "$out/icarus.vvp" -s "$unit" "${base_sources[@]}" "$icg_model" "$root/rtl/$unit.sv" \
    > "$out/icarus.log" 2>&1 \
    || { cat "$out/icarus.log"; echo "FAIL $unit icarus"; return 1; }
  echo "$unit: lint, synthesis and Icarus parse clean"
}

# Builds a bench with Verilator and runs it; the bench prints PASS or FAIL.
run_bench() {
  local bench=$1 out=$2
  shift 2
  verilator --binary --timing -j 2 -Wno-fatal --assert --top-module "$bench" -Mdir "$out/obj" -o sim \
    "${base_sources[@]}" "$icg_model" "$@" "$root/tb/unit/$bench.sv" > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; echo "FAIL $bench build"; return 1; }
  timeout 900 "$out/obj/sim" "+verilator+seed+${SEED:-1}" > "$out/run.log" 2>&1 || true
  grep -v "^- " "$out/run.log"
  grep -q "^PASS" "$out/run.log"
}
