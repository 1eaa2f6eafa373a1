source flow/settings.tcl
source flow/corners.tcl

load_routed_stage $build_dir/4_cts.odb
set reports $build_dir/reports

# The incremental route after timing repair once ended with congestion (GRT-0116)
# where the full route had none, so it may leave some for the detailed router,
# and its report says where.
proc route_changed_nets {congestion_report} {
  global_route -start_incremental
  # A repair buffer on a long net can land over a macro, up to 60 um from a row
  # (DPL-0036 on wire10385 at the default reach).
  detailed_placement -max_displacement {60 60}
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
}

# GLOBAL ROUTE
set_routing_adjustments
pin_access
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/5_congestion.rpt -verbose} message]} {
  write_db $build_dir/5_global_failed.odb
  error "global route left overflow, see $reports/5_congestion.rpt: $message"
}

estimate_parasitics -global_routing
report_stage_timing $reports/5_global_before_repair.txt

# REPAIR ON GLOBAL ROUTES
# The extracted routes gave slews up to a third above these estimates (0.43 ns on
# the selector's inputs against 0.32), so slew and capacitance are repaired with that
# much to spare, and setup with 10 ps. Hold keeps 10 ps: at 15 the repair stalled at
# +2.3 ps on the SRAM write data for over 2,000 rounds.
repair_design_with_scan_enable -slew_margin 30 -cap_margin 20
route_changed_nets $reports/5_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
route_changed_nets $reports/5_congestion_timing.rpt

estimate_parasitics -global_routing
report_stage_timing $reports/5_global.txt
write_db $build_dir/5_1_global.odb
