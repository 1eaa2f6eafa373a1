# Sourced after flow/settings.tcl by the stages from the clock tree on, which time
# and repair at the slow and the fast corner at once.

# CORNER LIBRARIES
# The same parts as sign-off reads. At FF the placement stages' glob would also pick
# SIMPLE_RVT_FF_nldm_250407, the target of the 211120 link, and read it twice.
set library_parts {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
set macro_libraries [list $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram7_256x256.lib]
set corner_process {slow SS fast FF}

proc corner_libraries {corner} {
  set process [dict get $::corner_process $corner]
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach part $::library_parts {
      lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_[format $part $vt $process]
    }
  }
  # The macros have a typical view only; the SDC derates it at both corners.
  return [concat $files $::macro_libraries]
}

proc read_corner_libraries {corners} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# Every stage after the tree reads the func constraints with the tree built, so that
# the port budgets count from the registers' mean clock arrival at each corner.
# The SDC takes its port budgets from the register nearest the mean clock arrival,
# so the wires are estimated before it is read. Read without them, the chosen register
# sat 33 ps from the mean that sign-off measures.
proc load_routed_stage {odb {corners {slow fast}}} {
  read_corner_libraries $corners
  read_db $odb
  set_parasitics_model
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints $::func_sdc
  set_propagated_clock [all_clocks]
}

# ELECTRICAL REPAIR
# The resizer leaves nets under case analysis alone, so scan_en, which reaches every
# scan flop and clock gate, is released for the repair. Shift mode times its slew.
proc repair_design_with_scan_enable {args} {
  unset_case_analysis [get_ports scan_en]
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_en]
}

# TIMING FIGURES
proc report_stage_timing {report} {
  set file [open $report w]
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    set tns [sta::total_negative_slack_scene_cmd $scene max]
    puts $file [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
      [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
  }
  close $file
  report_checks -path_delay max -group_path_count 10 -format end >> $report
  report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 10 -format end >> $report
  report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $report
  report_clock_skew >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
  puts [exec head -2 $report]
}

# EXTRACTION
# The technology LEF gives the cut layers no resistance, so a via stack counted for
# nothing in the extracted slews. Each cut gets the platform's value from its RC
# settings (kilohms there, ohms in the database) before extraction.
proc set_cut_resistance {} {
  set tech [ord::get_db_tech]
  set file [open $::platform_dir/setRC.tcl]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
      [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
      puts "cut $layer: [expr {$kilohms * 1000.0}] ohm"
    }
  }
  close $file
}
