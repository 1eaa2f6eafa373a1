`verilator_config
lint_off -rule UNUSEDPARAM -file "*/fps_pkg.sv"
lint_off -rule LATCH -file "*/ICGx1_ASAP7_75t_R.v"
lint_off -rule UNUSEDSIGNAL -file "*/fps_selector.sv" -match "*first_rec*"
