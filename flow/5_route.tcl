source flow/settings.tcl
source flow/corners.tcl

load_routed_stage $build_dir/4_cts.odb
set reports $build_dir/reports

proc route_changed_nets {congestion_report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report
}

# GLOBAL ROUTE
# The M7 obstructions of the SoC bus already take a third of that layer, so every
# layer keeps the platform's adjustment.
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/5_congestion.rpt -verbose} message]} {
  write_db $build_dir/5_global_failed.odb
  error "global route left overflow, see $reports/5_congestion.rpt: $message"
}

estimate_parasitics -global_routing
report_stage_timing $reports/5_global_before_repair.txt

# REPAIR ON GLOBAL ROUTES
repair_design_with_scan_enable
route_changed_nets $reports/5_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
route_changed_nets $reports/5_congestion_timing.rpt

estimate_parasitics -global_routing
report_stage_timing $reports/5_global.txt

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules and the kit no diode, so this only
# confirms that nothing is found.
check_antennas -report_file $reports/5_antennas.txt

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $build_dir/logs/5_maze.log \
  -drc_report_iter_step 10 -verbose 1

# FILL
# Filler cells only: decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

set drc_markers [regexp -all {violation type} [exec cat $reports/5_route_drc.rpt]]
puts "detailed route: $drc_markers violations left"
report_design_area

save_stage 5_route
write_def $build_dir/5_route.def
