source tests/views/probes.tcl
set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)
set build $::env(VIEW_BUILD)

# MODELS IN A PROBE
# The late model times setup and the early model hold, as a SoC reads them.
puts "MODEL READ BEGIN"
read_liberty -max $views/avellino_fps_$corner.lib
read_liberty -min $views/avellino_fps_${corner}_early.lib
puts "MODEL READ END"
set ports [concat core_clk cfg_clk [dict keys $probe_inputs] [dict keys $probe_outputs]]
set file [open $build/probe.v w]
puts $file "module views_probe ([join $ports {, }]);"
puts $file "  input [join [concat core_clk cfg_clk [dict keys $probe_inputs]] {, }];"
puts $file "  output [join [dict keys $probe_outputs] {, }];"
puts $file "  avellino_fps u_block ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $build/probe.v
link_design views_probe
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
probe_constraints

# COMPARISON
set file [open $::env(VIEW_FIGURES)]
set design [read $file]
close $file
set worst 0.0
set misses 0
dict for {key model} [probe_slacks] {
  set routed [dict get $design $key]
  set difference [expr {$model - $routed}]
  set worst [expr {max($worst, abs($difference))}]
  set verdict ok
  if {abs($difference) > $tolerance_ps} {
    set verdict FAIL
    incr misses
  }
  puts [format "%-7s %-22s routed %9.2f  model %9.2f  difference %7.2f ps  %s" $corner $key $routed $model $difference $verdict]
}
puts [format "MODEL %s %s: %d arcs, largest difference %.2f ps, tolerance %.1f ps" \
  $corner [expr {$misses ? "FAIL" : "PASS"}] [dict size $design] $worst $tolerance_ps]
