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

# Timing repair resizes and moves drivers after the electrical repair above.
repair_design_with_scan_enable -slew_margin 30 -cap_margin 20
route_changed_nets $reports/5_congestion_timing.rpt

# SCAN ENABLE LOADS
# The extracted scan enable nets came out slower than these estimates by more than
# the margin above (0.357 ns on the splitter's SE pins in the fifth pass). Their
# loads over 0.19 ns on the estimates are moved to a buffer of their own at their
# centroid, in up to three rounds. The resizer's insert_buffer stopped here with a
# floating-point exception in its legalizer (pointOffMacro), so the buffers are
# added through the database, after the resizer's last edit, since the resizer
# refuses to run on the database's new nets (EST-0104).
set block [ord::get_db_block]
set scan_enable_limit 190
set scan_enable_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set scan_enable_splits 0
unset_case_analysis [get_ports scan_en]
set_max_transition $scan_enable_limit [current_design]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  tee -quiet -variable report {report_check_types -max_slew -violators -format end}
  set loads {}
  foreach line [split $report \n] {
    if {![string match *VIOLATED* $line] || ![string match */SE [lindex $line 0]]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
    if {$pin eq ""} {
      error "scan enable pin [lindex $line 0] of the slew report not found"
    }
    dict lappend loads [get_full_name [get_nets -of_objects $pin]] [sta::sta_to_db_pin $pin]
  }
  puts "scan enable round $round: [dict size $loads] nets with SE pins over $scan_enable_limit ps"
  if {[dict size $loads] == 0} break

  # Edited before the incremental route starts, the router's net list missed the
  # new nets, and the legalizer's move of a new buffer crashed it (addDirtyNet).
  global_route -start_incremental
  dict for {net iterms} $loads {
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] left bottom
      set x [expr {$x + $left}]
      set y [expr {$y + $bottom}]
    }
    set name scan_enable_split_$scan_enable_splits
    incr scan_enable_splits
    set input [[lindex $iterms 0] getNet]
    set buffer [odb::dbInst_create $block $scan_enable_buffer $name]
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    puts "scan enable round $round: [llength $iterms] SE pins of $net moved to $name"
  }
  detailed_placement -max_displacement {60 60}
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_congestion_scan_enable.rpt
  global_connect
}
set_max_transition 320 [current_design]
set_case_analysis 0 [get_ports scan_en]
puts "scan enable: $scan_enable_splits buffers added"

estimate_parasitics -global_routing
report_stage_timing $reports/5_global.txt
write_db $build_dir/5_1_global.odb
