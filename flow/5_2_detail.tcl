source flow/settings.tcl

read_db $build_dir/5_1_global.odb
set reports $build_dir/reports

# GLOBAL ROUTE OF THE REPAIRED NETLIST
# The database keeps no guides, so the repaired netlist is routed globally again
# here, which also lets the detailed route start again from the saved stage.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_routing_adjustments
pin_access
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $reports/5_congestion_detail.rpt -verbose

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules and the kit no diode, so this only
# confirms that nothing is found.
check_antennas -report_file $reports/5_antennas.txt

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $build_dir/logs/5_maze.log \
  -drc_report_iter_step 10 -verbose 1

write_db $build_dir/5_2_detail.odb

# FILL
# Filler cells only: decap cells placed after routing can break spacing to the wires.
# The rows take the implant of each Vt, so every flavour is offered.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

set drc_markers [regexp -all {violation type} [exec cat $reports/5_route_drc.rpt]]
puts "detailed route: $drc_markers violations left"
report_design_area

save_stage 5_route
write_def $build_dir/5_route.def
