source flow/settings.tcl
source flow/corners.tcl

load_routed_stage $build_dir/6_final.odb
set block [ord::get_db_block]
set reports $build_dir/reports
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_stage_timing $reports/7_eco_before.txt

proc violations {} {
  set count 0
  foreach side {max min} {
    if {[sta::worst_slack_cmd $side] < 0} {
      incr count
    }
  }
  return [expr {$count + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# A net's pins with their cells' masters and places, so that a resized or moved
# cell changes it too.
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

if {[violations] == 0} {
  puts "ECO: no setup, hold, slew or capacitance violation; the routed design is written as it is"
} else {
  set before [net_pins]

  # REPAIR
  # The fillers make room for the new buffers and come back after legalization.
  remove_fillers
  set cells_before [llength [$block getInsts]]
  global_route -start_incremental
  repair_design_with_scan_enable
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 5 -verbose
  detailed_placement

  # The detailed router keeps wires that still exist, so the wires of every net on a
  # new, resized or moved cell are removed and those nets are routed again.
  set touched 0
  dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  puts "ECO: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $touched nets routed again"
  global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt

  detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
  set fillers {}
  foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
}

save_stage 7_eco
set physical_cells TAPCELL_ASAP7_75t_L
foreach vt {L R SL} {
  lappend physical_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical_cells $build_dir/7_eco.v
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $build_dir/7_eco.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/7_eco.spef
}
report_stage_timing $reports/7_eco.txt
