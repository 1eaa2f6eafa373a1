`verilator_config
// Only the load unit, the lane and the distance unit are checked here.
lint_off -file "*tb/models/*"
lint_off -rule UNUSEDPARAM -file "*rtl/fps_pkg.sv"
