source flow/settings.tcl
source flow/corners.tcl

read_corner_libraries {slow fast}
read_db $build_dir/3_place.odb
read_constraints $func_sdc
set_parasitics_model
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the ten SRAMs a macro tree of their own, clocked well
# ahead of the registers that read and write them. Their clock pins are taken off the
# root net here and hung on the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_clock_pins $pin [$pin getNet]
  $pin disconnect
}

# TREE
# BUFx12 throughout: the trunks cross the 260 um core on M5 to M7. A leaf takes at
# most 12 sinks within 15 um: with 24 sinks within 30 um, the leaf wires alone came to
# about 55 fF and the slew at the clock pins to 93 ps at TT, against 60. The trunk
# nets get the tool's double-spacing rule.
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 15 \
  -apply_ndr root_only -repair_clock_nets

# SRAMS ON THE REGISTER TREE
# Each macro takes the nearest leaf net of the ungated core_clk tree, so it is clocked
# with the registers around it.
proc clock_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return [$master getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaf_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops && [clock_source $net] eq "core_clk"} {
    lappend leaf_nets $net [pin_center $driver]
  }
}
puts "[expr {[llength $leaf_nets] / 2}] ungated core_clk leaf nets"

foreach {pin root} $macro_clock_pins {
  if {[$root getName] ne "core_clk"} {
    error "[[$pin getInst] getName] was clocked by [$root getName]"
  }
  lassign [pin_center $pin] pin_x pin_y
  set best ""
  set best_distance 0
  foreach {net place} $leaf_nets {
    set distance [expr {abs([lindex $place 0] - $pin_x) + abs([lindex $place 1] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "%s clk on %s, driver %.1f um away" [[$pin getInst] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# CONSTRAINTS WITH THE TREE
# The port budgets now count from the registers' mean arrival at each corner.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
report_cts -out_file $build_dir/reports/4_cts_tree.txt
report_stage_timing $build_dir/reports/4_cts_before_repair.txt

# LANE OUTPUT CLOCK
# The lane output valid and side registers select the splitter's compaction into the
# output queue entries. After the first route these paths were 33 ps short while the
# registers' own inputs had 90 ps to spare, so each lane's pair gets a buffer of its
# own on the input net of its leaf buffer, about one leaf delay ahead.
set lane_pins {}
foreach cell [get_cells -hierarchical *] {
  if {[regexp {^g_datapath\[([0-9])\]\.u_lane/out_(valid|side)\$} [get_full_name $cell] -> lane]} {
    dict lappend lane_pins $lane [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
  }
}
dict for {lane pins} $lane_pins {
  set leaf_driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"]
  set leaf_buffer [get_cells -of_objects $leaf_driver]
  if {![string match BUF* [get_property $leaf_buffer ref_name]]} {
    error "lane $lane output registers hang on [get_full_name $leaf_buffer], not on a leaf buffer"
  }
  set upper_net [get_nets -of_objects [get_pins -of_objects $leaf_buffer -filter "direction==input"]]
  set x 0
  set y 0
  foreach pin $pins {
    disconnect_pin [get_nets -of_objects $pin] $pin
    connect_pin $upper_net $pin
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] pin_x pin_y
    set x [expr {$x + $pin_x / double([llength $pins]) / [$block getDbUnitsPerMicron]}]
    set y [expr {$y + $pin_y / double([llength $pins]) / [$block getDbUnitsPerMicron]}]
  }
  # the moved pins leave the estimate stale, which insert_buffer refuses
  estimate_parasitics -placement
  insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location [list $x $y] \
    -buffer_name lane${lane}_output_clock -net_name lane${lane}_output_clk
  puts "lane $lane output registers on lane${lane}_output_clock from [get_full_name $upper_net]"
}

# PORT REGISTER CLOCKS
# Sign-off holds every register on a port path within 50 ps of the mean clock arrival.
# The stream skid and beat registers sit behind clock gates with short subtrees, and
# arrived 45 to 90 ps ahead of the mean after the first route. A gate whose port
# registers arrive more than 20 ps early gets a buffer on its clock pin, one a round.
proc clock_gate_of {pin} {
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return $cell
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return ""
    }
    set pin [get_pins -of_objects $cell -filter "direction==input"]
  }
}

proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(core_clk|cfg_clk|core_rst_n|cfg_rst_n|scan_)} [get_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} {
      lappend outputs $port
    }
  }
  set registers {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
                       [get_fanin -to $outputs -startpoints_only -flat -only_cells]] {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name==CLK"]
    if {$clock_pin eq ""} continue
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] && [get_name [lindex $clocks 0]] eq "core_clk"} {
      dict set registers [get_full_name $cell] $clock_pin
    }
  }
  return [dict values $registers]
}

proc mean_register_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne "core_clk"} continue
    if {[get_property $pin lib_pin_name] ne "CLK" || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

estimate_parasitics -placement
set port_clock_pins [port_registers]
puts "[llength $port_clock_pins] core_clk registers on port paths"
for {set round 0} {$round < 4} {incr round} {
  set mean [mean_register_arrival]
  set groups {}
  foreach pin $port_clock_pins {
    set gate [clock_gate_of $pin]
    if {$gate eq ""} continue
    dict lappend groups [get_full_name $gate] [get_property $pin arrival_max_rise]
  }
  set early {}
  dict for {gate arrivals} $groups {
    set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
    puts [format "round %d: %s, %d port registers, %.1f ps from the mean" $round $gate [llength $arrivals] $offset]
    if {$offset < -20.0} {
      lappend early $gate
    }
  }
  if {[llength $early] == 0} break
  foreach gate $early {
    set cell [get_cells [string map {[ \\[ ] \\]} $gate]]
    set index [lsearch [dict keys $groups] $gate]
    lassign [[sta::sta_to_db_inst $cell] getLocation] gate_x gate_y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins -of_objects $cell -filter "lib_pin_name==CLK"] \
      -location [list [expr {$gate_x / double([$block getDbUnitsPerMicron])}] [expr {$gate_y / double([$block getDbUnitsPerMicron])}]] \
      -buffer_name port_clock_delay_${index}_$round -net_name port_clock_${index}_$round
  }
  estimate_parasitics -placement
}
report_stage_timing $build_dir/reports/4_cts_clock_edits.txt

# TIMING REPAIR
# Hold is repaired with 10 ps to spare at both corners. The SRAM inputs need about
# 50 ps of hold whatever the corner.
repair_design_with_scan_enable
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing $build_dir/reports/4_cts.txt

save_stage 4_cts
