source flow/settings.tcl
source flow/corners.tcl
source tests/views/probes.tcl
dict set corner_process typical TT
set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)
set figures $::env(VIEW_FIGURES)

# ROUTED DESIGN
# The hand-off netlist and SPEF, read as in the sessions that wrote the models.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corner_libraries [list $corner]
read_verilog $views/avellino_fps.v
link_design avellino_fps
read_spef $views/avellino_fps.spef
report_parasitic_annotation

# CONSTRAINTS
# The hand-off func SDC without its driving cells, as the models were written.
set sdc $::env(VIEW_BUILD)/func_undriven.sdc
set input [open $views/avellino_fps_func.sdc]
set output [open $sdc w]
foreach line [split [read $input] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $output $line
  }
}
close $input
close $output
read_constraints $sdc
probe_constraints

set file [open $figures w]
puts $file [probe_slacks]
close $file
puts "design at $corner: [exec cat $figures]"
