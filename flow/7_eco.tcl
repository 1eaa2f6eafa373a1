source flow/settings.tcl
source flow/corners.tcl

load_routed_stage $build_dir/6_final.odb
set block [ord::get_db_block]
set reports $build_dir/reports

# PARASITICS
# The repair reads the final stage's extraction, which counts the cuts'
# resistance, so that it sees the slews that sign-off will see.
proc extract {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  set ::spef $::build_dir/$name.spef
  reload_parasitics
  report_stage_timing $::reports/$name.txt
}

# A resized cell's nets fall back to placement estimates in the resizer, which
# after the first swaps put setup at -1.3 ns and hid 20 ps of hold. A swap keeps
# every wire, so the extracted parasitics are read again after each round.
proc reload_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
}

# The final stage's extraction is read rather than run again here: extraction
# rewrites the wires without the detailed router's patches (144,730 RECTs in the
# DEF before, 1,432 after), and the database written below would then break M2
# and M3 spacing and V1 enclosure in thousands of places.
set spef $build_dir/6_final.spef
reload_parasitics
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
# cell changes it too. The threshold voltage is left out of the master's name,
# since the flavours share one layout.
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_75t_(L|R|SL)$} [[$inst getMaster] getName] {} layout
      lappend names [$inst getName]/[[$iterm getMTerm] getName]/$layout/[$inst getLocation]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# The next larger drive of a cell's function and threshold voltage, or nothing.
proc larger_master {master} {
  if {![regexp {^(.+)x([0-9p]+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> function drive fast vt]} {
    return ""
  }
  set current [string map {p .} $drive]
  set best ""
  set best_drive 1e9
  foreach cell [get_lib_cells */${function}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp {^(.+)x([0-9p]+)(f?)_ASAP7_75t_(L|R|SL)$} $name -> other size]} continue
    if {$other ne $function || [string match *p* $size]} continue
    set value [string map {p .} $size]
    if {$value > $current && $value < $best_drive} {
      set best $name
      set best_drive $value
    }
  }
  return $best
}

# SLEW REPAIR ON THE EXTRACTED WIRES
# repair_design estimates its own wires, and on a routed database without estimates
# it sees pins only, so it found 33 of the 183 slew misses that sign-off's extraction
# shows. Here the driver of each net with a slew or capacitance miss in the
# extracted timing is given the next larger drive of its cell, in up to three rounds.
proc upsize_slew_drivers {} {
  for {set round 1} {$round <= 3} {incr round} {
    set drivers {}
    tee -quiet -variable report {report_check_types -max_slew -max_capacitance -violators -format end}
    foreach line [split $report \n] {
      if {![string match *VIOLATED* $line]} continue
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
      if {$pin eq ""} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    puts "ECO: slew round $round, [dict size $drivers] drivers"
    if {[dict size $drivers] == 0} break
    set resized 0
    foreach name [dict keys $drivers] {
      set cell [get_cells [string map {[ \\[ ] \\]} $name]]
      set master [get_property $cell ref_name]
      set larger [larger_master $master]
      if {$larger eq ""} {
        # the largest drive: a faster threshold voltage, RVT to LVT to SLVT
        set larger [string map {_75t_L _75t_SL _75t_R _75t_L} $master]
        if {$larger eq $master || [get_lib_cells -quiet */$larger] eq ""} {
          puts "ECO: no larger or faster cell than $master for $name"
          continue
        }
      }
      replace_cell $cell $larger
      incr resized
    }
    if {$resized == 0} break
  }
}

# The detailed router takes every net that has guides, and global routing leaves
# guides on all of them, so with the old wires still in place it reassigned every
# net's tracks and met about a million markers. Only the changed nets keep their
# guides, and the others keep their wires.
proc route_changed_nets {before} {
  set touched {}
  dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched $name 1
  }
  puts "ECO: [dict size $touched] nets routed again"
  # With nothing to route the incremental global route is left open: closing it
  # reroutes the nets of every swapped cell and drops their wires (447 opens).
  if {[dict size $touched] == 0} {
    return
  }
  global_route -end_incremental
  foreach net [$::block getNets] {
    if {![dict exists $touched [$net getName]]} {
      $net clearGuides
    }
  }
  detailed_route -output_drc $::reports/7_eco_drc.rpt -verbose 1
}

# THRESHOLD VOLTAGE SWAPS
# The L, R and SL flavours of a cell share one layout, so a swap between them keeps
# every wire. Setup is repaired with faster flavours only, and hold with slower ones
# on the cells of a failing hold path whose output keeps setup slack to spare, before
# any buffer is added.
proc slower_master {master} {
  set slower [string map {_75t_SL _75t_L _75t_L _75t_R} $master]
  if {$slower eq $master || [get_lib_cells -quiet */$slower] eq ""} {
    return ""
  }
  return $slower
}

# The cells of the failing hold paths are read from the path report, since asking
# the path objects for their points stopped the session after the setup swaps
# (Signal 6 in sta::Path::prevArc).
proc faster_master {master} {
  set faster [string map {_75t_R _75t_L _75t_L _75t_SL} $master]
  if {$faster eq $master || [get_lib_cells -quiet */$faster] eq ""} {
    return ""
  }
  return $faster
}

# The resizer's own swaps (repair_timing -sequence vt_swap) left 341 nets of the
# swapped cells without wires, so setup is repaired here as hold is: the cells of
# the failing setup paths take a faster flavour where their output keeps hold
# slack to spare.
proc speed_setup_paths {hold_reserve} {
  for {set round 1} {$round <= 8} {incr round} {
    tee -quiet -variable report {report_checks -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -digits 4}
    set cells {}
    foreach line [split $report \n] {
      if {![regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+)/(\S+)\s+\((\S+)\)$} $line -> name output master]} continue
      if {[string match SDF* $master] || [string match ICG* $master] || [faster_master $master] eq ""} continue
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name/$output]]
      if {$pin eq "" || [get_property $pin direction] ne "output"} continue
      if {[get_property $pin slack_min] < $hold_reserve} continue
      dict set cells $name $master
    }
    puts "ECO: setup round $round, [dict size $cells] cells to a faster flavour"
    if {[dict size $cells] == 0} break
    dict for {name master} $cells {
      replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] [faster_master $master]
    }
    reload_parasitics
  }
}

proc slow_hold_paths {setup_reserve hold_target} {
  for {set round 1} {$round <= 6} {incr round} {
    tee -quiet -variable report [list report_checks -path_delay min -slack_max $hold_target -group_path_count 1000 -endpoint_path_count 1 -digits 4]
    set cells {}
    foreach line [split $report \n] {
      if {![regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+)/(\S+)\s+\((\S+)\)$} $line -> name output master]} continue
      if {[string match SDF* $master] || [string match ICG* $master] || [slower_master $master] eq ""} continue
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name/$output]]
      if {$pin eq "" || [get_property $pin direction] ne "output"} continue
      if {[get_property $pin slack_max] < $setup_reserve} continue
      dict set cells $name $master
    }
    puts "ECO: hold round $round, [dict size $cells] cells to a slower flavour"
    if {[dict size $cells] == 0} break
    dict for {name master} $cells {
      replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] [slower_master $master]
    }
    reload_parasitics
  }
}

proc masters {} {
  set masters {}
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

set wired_before {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wired_before [$net getName] 1
  }
}

# CLOCK BALANCE
source flow/eco_clock.tcl
set clock_swaps [balance_clock_flavours 10.0 8 reload_parasitics]
puts "ECO: $clock_swaps clock cells swapped to another threshold voltage"
report_stage_timing $reports/7_eco_clock.txt

set repairing [expr {[violations] > 0}]
if {$repairing} {
  global_route -start_incremental
  set before [net_pins]
  set masters_before [masters]
  # reserves and targets in ps, the SDC's unit
  speed_setup_paths 20
  skew_setup_endpoints 20 20 6 reload_parasitics
  # Sign-off's extraction put the skid registers' hold 6 ps below this stage's on
  # the fourth pass, so hold paths are slowed to 8 ps where setup allows.
  slow_hold_paths 40 8
  set swapped 0
  dict for {name master} [masters] {
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne $master} {
      incr swapped
    }
  }
  puts "ECO: $swapped cells swapped to another threshold voltage"
  report_stage_timing $reports/7_eco_vt_swaps.txt
}

# BUFFERS AND SIZING
# Only what the swaps left is repaired with new or larger cells, and only the nets
# whose pins changed are routed again. The detailed router still passes over the
# whole die for them, so this phase runs only with ECO_ROUTE=1.
set route_allowed [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE)}]
if {$repairing && ([violations] == 0 || !$route_allowed)} {
  puts "ECO: [violations] kinds of violation left for buffers or sizing, which [expr {$route_allowed ? {are} : {are not}}] run"
  route_changed_nets $before
} elseif {$repairing} {
  # The fillers make room for the new buffers and come back after the last route.
  remove_fillers
  set cells_before [llength [$block getInsts]]
  upsize_slew_drivers
  repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 8 -verbose
  detailed_placement
  puts "ECO: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
  route_changed_nets $before

  set fillers {}
  foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
} else {
  puts "ECO: no setup, hold, slew or capacitance violation; the routed design is written as it is"
}

# A swap must keep every wire.
set unwired {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && [dict exists $wired_before [$net getName]]} {
    lappend unwired [$net getName]
  }
}
if {[llength $unwired]} {
  error "ECO: [llength $unwired] nets lost their wires, first [lindex $unwired 0]"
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

set_cut_resistance
define_process_corner -ext_model_index 0 X
extract 7_eco
