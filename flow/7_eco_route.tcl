source flow/settings.tcl
source flow/corners.tcl
set reports $build_dir/reports

load_routed_stage $build_dir/7_eco_edit.odb
set block [ord::get_db_block]
set file [open $build_dir/7_eco_edit_moved.txt]
set moved [split [read -nonewline $file] \n]
close $file

# ROUTE OF THE WHOLE BLOCK
# Routing only the changed nets, with every other net held as special wires, broke
# corner spacing against the held wires, and the reroutes beside blockages that
# followed did not settle. Every signal wire is therefore removed and the block is
# routed from its placement as in the route stage, so that the router checks each
# wire against all the others.
if {[llength $moved]} {
  puts "ECO route: [llength $moved] new or moved cells, every signal net is routed again"
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
  puts "ECO route: $removed wires removed"

  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_routing_adjustments
  pin_access
  global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $reports/7_eco_congestion.rpt -verbose
  detailed_route -output_drc $reports/7_eco_route_drc.rpt -output_maze $build_dir/logs/7_eco_maze.log \
    -drc_report_iter_step 10 -verbose 1
  set markers [regexp -all {violation type} [exec cat $reports/7_eco_route_drc.rpt]]
  puts "ECO route: $markers violations left"

  set fillers {}
  foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose

  # every net with two pins or more has a wire
  set unwired {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      lappend unwired [$net getName]
    }
  }
  if {[llength $unwired]} {
    error "ECO route: [llength $unwired] nets without a wire, first [lindex $unwired 0]"
  }
} else {
  puts "ECO route: no cell was added or moved, every wire is kept"
}

save_stage 7_eco_route

# EXTRACTION
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/7_eco_route.spef
}
report_stage_timing $reports/7_eco_route.txt
