`verilator_config
// The kit models and the shared package are checked by their own owners.
lint_off -file "*tb/models/*"
lint_off -rule UNUSEDPARAM -file "*rtl/fps_pkg.sv"
