source flow/settings.tcl
source flow/corners.tcl
set reports $build_dir/reports

# WIRES AS ENCODER STEPS
# A wire is carried between sessions as the list of steps that rebuild it.
proc wire_steps {wire} {
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op \
      $odb::dbWireDecoder_PATH {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend steps [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_SHORT {
        lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_VWIRE {
        lappend steps [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_RULE {
        # the non-default rule of the path above
        lset steps end [linsert [lindex $steps end] end [[[$decoder getRule] getNonDefaultRule] getName]]
      } $odb::dbWireDecoder_POINT {
        lappend steps [list point [$decoder getJunctionId] {*}[lrange [$decoder getPoint] 0 1]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend steps [list extended [$decoder getJunctionId] {*}[lrange [$decoder getPoint_ext] 0 2]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      } $odb::dbWireDecoder_VIA {
        lappend steps [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      } $odb::dbWireDecoder_RECT {
        # getRect answers through references, which Tcl can't pass, so the patch's
        # offsets are read from the four data words of its opcode.
        set id [$decoder getJunctionId]
        lappend steps [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}]]
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [[$decoder getBTerm] getName]]
      } default {
        error "ECO: wire opcode $op on [[$wire getNet] getName] is not read"
      }
  }
  odb::delete_dbWireDecoder $decoder
  return $steps
}

proc build_wire {net steps} {
  set tech [ord::get_db_tech]
  set block [$net getBlock]
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  set ids {}
  foreach step $steps {
    set values [lassign $step kind]
    switch $kind {
      path {
        lassign $values layer type rule
        set layer [$tech findLayer $layer]
        if {$rule eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type [[$block findNonDefaultRule $rule] getLayerRule $layer]
        }
      }
      junction - short - virtual {
        lassign $values from layer type rule
        if {$rule ne ""} {
          error "ECO: a $kind path with a non-default rule on [$net getName] is not written"
        }
        switch $kind {
          junction {$encoder newPath [dict get $ids $from] $type}
          short {$encoder newPathShort [dict get $ids $from] [$tech findLayer $layer] $type}
          virtual {$encoder newPathVirtualWire [dict get $ids $from] [$tech findLayer $layer] $type}
        }
      }
      point {
        lassign $values id x y
        dict set ids $id [$encoder addPoint $x $y]
      }
      extended {
        lassign $values id x y extension
        dict set ids $id [$encoder addPoint $x $y $extension]
      }
      tech_via {
        lassign $values id name
        dict set ids $id [$encoder addTechVia [$tech findVia $name]]
      }
      via {
        lassign $values id name
        set via [$block findVia $name]
        if {$via eq "NULL"} {
          error "ECO: via $name of [$net getName] is not in the block"
        }
        dict set ids $id [$encoder addVia $via]
      }
      rect {
        $encoder addRect {*}$values
      }
      iterm {
        lassign $values inst term
        $encoder addITerm [[$block findInst $inst] findITerm $term]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $values 0]]
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
  return $wire
}

# ROUTING SESSION
# The detailed router rips up and checks every regular net that it reads, so on the
# routed block it swept the whole die for 45 minutes. The changed nets are routed in a
# session of their own instead, read from the DEF (sign-off's closing notes, ECOs,
# report a crash from the database), where every other net is made special and keeps
# its shapes as special wires, which the router leaves as they are.
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    return 1
  }
  set tech [ord::get_db_tech]
  set shapes {}
  $::walk begin $wire
  while {[$::walk getNextPath $::path]} {
    while {[$::walk getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set point [$::path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list $via [$point getX] [$point getY]] [$via getBottomLayer]
      } else {
        lappend shapes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$shape getTechLayer]
      }
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # The walk leaves out the router's patches, each given from the point before it.
  set patches 0
  foreach step [wire_steps $wire] {
    set values [lassign $step kind]
    switch $kind {
      path - junction - short - virtual {
        set layer [$tech findLayer [lindex $values [expr {$kind eq "path" ? 0 : 1}]]]
      }
      point - extended {
        lassign $values id x y
      }
      tech_via - via {
        set via [expr {$kind eq "via" ? [[$net getBlock] findVia [lindex $values 1]] : [$tech findVia [lindex $values 1]]}]
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
      }
      rect {
        lassign $values left bottom right top
        set box [list [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
        lappend shapes [list $layer {*}$box] $layer $box
        incr patches
      }
    }
  }

  # A net whose M1 to M2 shapes reach over a new or moved cell is routed again, since
  # held there it would keep the cell's pins from the router.
  foreach {arguments layer box} $shapes {
    if {[$layer getRoutingLevel] > 2} continue
    if {[touches_moved_cell {*}$box]} {
      return 0
    }
  }
  $net setSpecial
  set special [odb::dbSWire_create $net ROUTED]
  foreach {arguments layer box} $shapes {
    odb::dbSBox_create $special {*}$arguments NONE
  }
  incr ::patches $patches
  odb::dbWire_destroy $wire
  return 1
}

# The new and moved cells' outlines, binned by 5 um.
proc bin_moved_cells {names} {
  set ::moved_bins {}
  foreach name $names {
    set box [[$::block findInst $name] getBBox]
    for {set x [expr {[$box xMin] / 5000}]} {$x <= [$box xMax] / 5000} {incr x} {
      for {set y [expr {[$box yMin] / 5000}]} {$y <= [$box yMax] / 5000} {incr y} {
        dict lappend ::moved_bins $x,$y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc touches_moved_cell {x_min y_min x_max y_max} {
  for {set x [expr {$x_min / 5000}]} {$x <= $x_max / 5000} {incr x} {
    for {set y [expr {$y_min / 5000}]} {$y <= $y_max / 5000} {incr y} {
      if {![dict exists $::moved_bins $x,$y]} continue
      foreach cell [dict get $::moved_bins $x,$y] {
        lassign $cell left bottom right top
        if {$x_min < $right && $x_max > $left && $y_min < $top && $y_max > $bottom} {
          return 1
        }
      }
    }
  }
  return 0
}

# CORNER SPACING CHECK
# The router keeps corner spacing only among the nets that it routes, not against
# the held nets' special wires (ECO on the routed database). Its own check runs here
# on a database in which every net is regular again, one 40 um tile at a time, which
# keeps the session near 6 GB where the whole die took 37 GB.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "check"} {
  read_db $::env(ECO_CHECK_ODB)
  set block [ord::get_db_block]
  set file [open $build_dir/7_eco_tiles.txt]
  set tiles [split [read -nonewline $file] \n]
  close $file
  set report [open $::env(ECO_CHECK_REPORT) w]
  set index 0
  foreach tile $tiles {
    drt::check_drc -box $tile -output_file $build_dir/7_eco_tile.rpt -marker_name tile$index
    set file [open $build_dir/7_eco_tile.rpt]
    puts $report "tile: $tile"
    puts -nonewline $report [read $file]
    close $file
    incr index
  }
  close $report
  file delete $build_dir/7_eco_tile.rpt
  exit
}

if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "route"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $build_dir/7_eco_route.def
  set block [ord::get_db_block]
  set file [open $build_dir/7_eco_blockages.txt]
  foreach line [split [read -nonewline $file] \n] {
    lassign $line layer left bottom right top
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $left $bottom $right $top
  }
  close $file
  set file [open $build_dir/7_eco_nets.txt]
  set changed [split [read -nonewline $file] \n]
  close $file

  set file [open $build_dir/7_eco_cells.txt]
  bin_moved_cells [split [read -nonewline $file] \n]
  close $file

  set walk [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set patches 0
  set held 0
  set start [clock seconds]
  set routing {}
  foreach name $changed {
    dict set routing $name 1
  }
  set released {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routing [$net getName]]} continue
    if {[hold_net $net]} {
      incr held
    } else {
      odb::dbWire_destroy [$net getWire]
      lappend released [$net getName]
    }
  }
  puts "ECO: $held nets held as special wires with $patches patches in [expr {[clock seconds] - $start}] s, [dict size $routing] changed nets and [llength $released] nets over new or moved cells to route"
  lappend changed {*}$released

  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -allow_congestion -congestion_report_file $reports/7_eco_congestion.rpt -verbose
  # With 66 markers left, the first pass over stubborn tiles took the session from
  # 10 to 25 GB on the held shapes, so the route ends with that pass.
  detailed_route -output_drc $reports/7_eco_drc.rpt -droute_end_iter 6 -verbose 1

  # A marker against a blockage names no shape of the layout, since the blockages
  # only steer the route and are not written back. The check that follows reads the
  # routed wires against every other net.
  set markers 0
  set blocked 0
  foreach line [split [exec cat $reports/7_eco_drc.rpt] \n] {
    if {![regexp {srcs:(.*)$} $line -> sources]} continue
    if {[string match *obstruction:* $sources]} {
      incr blocked
    } else {
      incr markers
    }
  }
  set file [open $build_dir/7_eco_wires.txt w]
  foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      puts $file [list $name 0 {}]
    } else {
      puts $file [list $name [$wire length] [wire_steps $wire]]
    }
  }
  close $file
  puts "ECO: detailed route of the changed nets left $markers markers, and $blocked against blockages"
  if {$markers > 0} {
    # held nets that a marker names, directly or by a cell's pin
    set named {}
    foreach line [split [exec cat $reports/7_eco_drc.rpt] \n] {
      if {![regexp {srcs:(.*)$} $line -> sources]} continue
      if {[string match *obstruction:* $sources]} continue
      foreach source [regexp -all -inline {\S+} $sources] {
        if {![regexp {^(net|inst):(.+)$} $source -> kind name]} continue
        if {$kind eq "net"} {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
          }
          set nets [list $net]
        } else {
          set inst [$block findInst $name]
          if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
          }
          set nets [expr {$inst eq "NULL" ? {} : [lmap iterm [$inst getITerms] {$iterm getNet}]}]
        }
        foreach net $nets {
          if {$net eq "NULL" || $net eq ""} continue
          if {[$net getSigType] in {POWER GROUND}} continue
          if {[dict exists $routing [$net getName]]} continue
          dict set named [$net getName] 1
        }
      }
    }
    set file [open $build_dir/7_eco_marked_nets.txt w]
    puts $file [join [dict keys $named] \n]
    close $file
    error "ECO: $markers router markers left, [dict size $named] held nets named by them, see $reports/7_eco_drc.rpt"
  }
  exit
}

load_routed_stage $build_dir/6_final.odb
set block [ord::get_db_block]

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
# every wire, so the extracted parasitics are read again after each round. Each full
# read kept 0.65 GB more (9 GB by the buffers), and a reduced one 0.17 GB, with the
# same slacks and slews.
proc reload_parasitics {} {
  foreach corner {slow fast} {
    read_spef -reduce -corner $corner $::spef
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
  set electrical [regexp -all VIOLATED [electrical_violators {-max_slew -max_capacitance}]]
  return [expr {$count + $electrical}]
}

# The pins over a slew or capacitance limit at either corner, one line each. With
# both corners loaded, neither -violators nor the violation count listed the fast
# corner's capacitance miss on u_selector/_08700_/Y (23.15 fF against 23.04) that
# sign-off, one corner at a time, reports. Each corner's worst pins are read alone
# instead, and the violated ones kept. scan_en is released so that the SE pins,
# which shift mode times, are counted.
proc electrical_violators {checks} {
  unset_case_analysis [get_ports scan_en]
  set pins {}
  foreach corner {slow fast} {
    tee -quiet -variable report "report_check_types $checks -max_count 2000 -corner $corner"
    foreach line [split $report \n] {
      if {[string match *VIOLATED* $line]} {
        dict set pins [lindex $line 0] 1
      }
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  return [join [lmap pin [dict keys $pins] {list $pin VIOLATED}] \n]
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
    set report [electrical_violators {-max_slew -max_capacitance}]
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
    reload_parasitics
  }
}

# Every net whose pins changed loses its wire and is routed in the routing session
# above, whose wires are then written back into this database. Every other net keeps
# its wire as it is.
proc route_changed_nets {before} {
  set changed {}
  dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
  }
  puts "ECO: [llength $changed] nets routed again"
  if {[llength $changed] == 0} {
    return
  }
  settle_corner_spacing [route_session $changed $::moved_cells]
}

# A corner spacing marker between a routed net and a held one sends the routed net
# back to a routing session of its own, in which every other wire is held and a
# routing blockage covers the marker. The router keeps its spacing from the blockage,
# which moves the routed corner at least 18 nm away from the gap. A blockage of the
# marker and 20 nm around it left 37 markers in that session, 22 of them against
# the blockage where a routed net had to pass. On the seventh pass, routing both
# nets of each marker again took the markers only from 135 to 77, since the held
# nets that it released met new held neighbours.
proc settle_corner_spacing {routed} {
  for {set check 1} {1} {incr check} {
    set marked [corner_spacing_nets $routed]
    if {[llength $marked] == 0} {
      puts "ECO: check $check found no corner spacing marker by the routed nets"
      return
    }
    if {$check == 5} {
      error "ECO: corner spacing markers on [llength $marked] nets after $check checks, see $::reports/7_eco_check.rpt"
    }
    foreach name $marked {
      set net [$::block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ECO: check $check found corner spacing markers on [llength $marked] routed nets, which are routed again"
    set routed [concat $routed [route_session $marked {}]]
  }
}

# The nets that a marker's sources name, directly or by a cell's pins, without the
# supply nets.
proc marker_nets {sources} {
  set names {}
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![regexp {^(net|inst):(.+)$} $source -> kind name]} continue
    if {$kind eq "net"} {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [$::block findNet [string map {\\ {}} $name]]
      }
      set nets [list $net]
    } else {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {\\ {}} $name]]
      }
      set nets [expr {$inst eq "NULL" ? {} : [lmap iterm [$inst getITerms] {$iterm getNet}]}]
    }
    foreach net $nets {
      if {$net eq "NULL" || $net eq ""} continue
      if {[$net getSigType] in {POWER GROUND}} continue
      lappend names [$net getName]
    }
  }
  return $names
}

# Markers of the router's check as type, layer and box, each with its sources.
proc read_markers {report} {
  set markers {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      set sources {}
    } elseif {[regexp {srcs:(.*)$} $line -> sources]} {
    } elseif {[regexp {bbox = (.+) on Layer (\S+)} $line -> box layer]} {
      dict set markers [list $type $layer $box] $sources
    }
  }
  close $file
  return $markers
}

# The check runs on the tiles that the routed wires reach, on this database and on
# the final stage's. A corner spacing marker that the final database has as well
# lies between two nets that were not routed here: the check reads 67 such markers
# on a database that sign-off passed, at the same places, and none of them is
# counted.
proc check_tiles {odb tiles name} {
  set file [open $::build_dir/7_eco_tiles.txt w]
  puts $file [join $tiles \n]
  close $file
  exec env ECO_STEP=check ECO_CHECK_ODB=$odb ECO_CHECK_REPORT=$::reports/$name.rpt \
    openroad -no_init -exit -threads [ord::thread_count] flow/7_eco.tcl > $::reports/$name.log 2>@ stderr
  return [read_markers $::reports/$name.rpt]
}

proc corner_spacing_nets {routed} {
  set tiles {}
  foreach name $routed {
    if {![dict exists $::wire_boxes $name]} continue
    lassign [dict get $::wire_boxes $name] left bottom right top
    for {set x [expr {max(0, $left - 1000) / 40000}]} {$x <= ($right + 1000) / 40000} {incr x} {
      for {set y [expr {max(0, $bottom - 1000) / 40000}]} {$y <= ($top + 1000) / 40000} {incr y} {
        dict set tiles [list [expr {$x * 40000}] [expr {$y * 40000}] [expr {$x * 40000 + 40000}] [expr {$y * 40000 + 40000}]] 1
      }
    }
  }
  set tiles [dict keys $tiles]
  set unchecked {}
  foreach tile $tiles {
    if {![dict exists $::final_tiles $tile]} {
      lappend unchecked $tile
      dict set ::final_tiles $tile 1
    }
  }
  if {[llength $unchecked]} {
    set ::final_markers [dict merge $::final_markers [check_tiles $::build_dir/6_final.odb $unchecked 7_eco_check_final]]
  }
  write_db $::build_dir/7_eco_check.odb
  set markers [check_tiles $::build_dir/7_eco_check.odb $tiles 7_eco_check]
  file delete $::build_dir/7_eco_check.odb

  set routing {}
  foreach name $routed {
    dict set routing $name 1
  }
  set marked {}
  set count 0
  dict for {key sources} $markers {
    if {[lindex $key 0] ne "Corner Spacing" || [dict exists $::final_markers $key]} continue
    incr count
    lassign $key type layer box
    puts "ECO: corner spacing on $layer at $box: $sources"
    set nets [marker_nets $sources]
    set own {}
    foreach name $nets {
      if {[dict exists $routing $name]} {
        lappend own $name
      }
    }
    if {[llength $own] == 0} {
      set own $nets
    }
    foreach name $own {
      dict set marked $name 1
    }
    set corners [lmap value [regexp -all -inline -- {-?[0-9][0-9.]*} $box] {expr {round($value * 1000)}}]
    lassign $corners left bottom right top
    # a marker between two ends on one track has no height
    if {$top == $bottom} {
      incr bottom -1
      incr top
    }
    if {$right == $left} {
      incr left -1
      incr right
    }
    lappend ::eco_blockages [list $layer $left $bottom $right $top]
  }
  puts "ECO: [llength $tiles] tiles checked, [dict size $markers] markers, $count new corner spacing markers on [dict size $marked] nets"
  if {$count > 0 && [dict size $marked] == 0} {
    error "ECO: $count corner spacing markers name no net to route"
  }
  return [dict keys $marked]
}
set final_tiles {}
set final_markers {}
set wire_boxes {}
set eco_blockages {}

# The given nets are routed in the routing session, with the cells whose pins may
# lie under held wires. Their wires come back into this database, and the names of
# all the nets routed there are returned.
proc route_session {changed cells} {
  set file [open $::build_dir/7_eco_nets.txt w]
  puts $file [join $changed \n]
  close $file
  set file [open $::build_dir/7_eco_cells.txt w]
  puts $file [join $cells \n]
  close $file
  set file [open $::build_dir/7_eco_blockages.txt w]
  puts $file [join $::eco_blockages \n]
  close $file
  write_def $::build_dir/7_eco_route.def

  # A held net that a marker names keeps its wire, is routed with the changed nets
  # in a new session, and goes back to the database with them.
  for {set attempt 1} {1} {incr attempt} {
    file delete $::build_dir/7_eco_wires.txt $::build_dir/7_eco_marked_nets.txt
    set failed [catch {exec env ECO_STEP=route openroad -no_init -exit -threads [ord::thread_count] flow/7_eco.tcl >@ stdout 2>@ stderr} message]
    if {!$failed} break
    if {$attempt == 3 || ![file exists $::build_dir/7_eco_marked_nets.txt]} {
      error "ECO: routing session $attempt failed: $message"
    }
    set file [open $::build_dir/7_eco_marked_nets.txt]
    set marked [split [read -nonewline $file] \n]
    close $file
    if {[llength $marked] == 0} {
      error "ECO: routing session $attempt left markers on no held net: $message"
    }
    lappend changed {*}$marked
    set file [open $::build_dir/7_eco_nets.txt w]
    puts $file [join $changed \n]
    close $file
    puts "ECO: routing session $attempt left markers, [llength $marked] held nets that they name are routed with the changed nets"
  }

  set file [open $::build_dir/7_eco_wires.txt]
  set routed {}
  set wired 0
  while {[gets $file line] >= 0} {
    lassign $line name length steps
    lappend routed $name
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$length == 0} {
      if {[$net getITermCount] + [$net getBTermCount] > 1} {
        error "ECO: $name has no wire from the routing session"
      }
      continue
    }
    set wire [build_wire $net $steps]
    if {[$wire length] != $length} {
      error "ECO: the wire of $name came back with [$wire length] words instead of $length"
    }
    set xs {}
    set ys {}
    foreach step $steps {
      if {[lindex $step 0] in {point extended}} {
        lappend xs [lindex $step 2]
        lappend ys [lindex $step 3]
      }
    }
    if {[llength $xs]} {
      dict set ::wire_boxes $name [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
    incr wired
  }
  close $file
  if {[llength $routed] < [llength $changed]} {
    error "ECO: the routing session returned [llength $routed] of [llength $changed] nets"
  }
  puts "ECO: $wired routed wires written back"
  return $routed
}

# Only the new and resized cells move: every other cell is locked while they are
# legalised.
proc place_changed_cells {masters_before} {
  set locked {}
  set ::moved_cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    regsub {_75t_(L|R|SL)$} [[$inst getMaster] getName] {} layout
    if {[dict exists $masters_before $name]} {
      regsub {_75t_(L|R|SL)$} [dict get $masters_before $name] {} layout_before
      if {$layout eq $layout_before} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
        continue
      }
    }
    lappend ::moved_cells $name
  }
  puts "ECO: [llength $::moved_cells] new or resized cells to place"
  detailed_placement -max_displacement {60 60}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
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

# A slew miss whose driver has a faster flavour takes it, which keeps the layout.
# Larger drives change the footprint and wait for the buffer phase.
proc speed_slew_drivers {rounds} {
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set report [electrical_violators -max_slew]
    set drivers {}
    foreach line [split $report \n] {
      if {![string match *VIOLATED* $line]} continue
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
      if {$pin eq ""} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        # a faster cell also shortens the hold paths through it
        set slack [get_property $driver slack_min]
        if {$slack ne "INF" && $slack < 10.0} continue
        dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_cells -of_objects $driver]
      }
    }
    set count 0
    dict for {name cell} $drivers {
      set faster [string map {_75t_R _75t_L _75t_L _75t_SL} [get_property $cell ref_name]]
      if {$faster eq [get_property $cell ref_name] || [get_lib_cells -quiet */$faster] eq ""} continue
      replace_cell $cell $faster
      incr count
    }
    puts "ECO: slew round $round, [dict size $drivers] drivers of slew misses, $count to a faster flavour"
    incr swaps $count
    if {$count == 0} break
    reload_parasitics
  }
  return $swaps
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
      # a launching register may slow too, where its paths keep the setup reserve
      if {[string match ICG* $master] || [slower_master $master] eq ""} continue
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
  set before [net_pins]
  set masters_before [masters]
  # reserves and targets in ps, the SDC's unit
  speed_setup_paths 20
  skew_setup_endpoints 20 20 6 reload_parasitics
  # Sign-off's extraction put the skid registers' hold 6 ps below this stage's on
  # the fourth pass, so hold paths are slowed to 8 ps where setup allows.
  slow_hold_paths 40 8
  skew_hold_startpoints 20 20 4 reload_parasitics
  speed_slew_drivers 3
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
# What the swaps left is repaired with new or larger cells. The resizer stops with
# EST-0104 (inconsistent parasitics state) on any edit once the extracted parasitics
# are read, so the buffers are added through the database, each decided from the
# extracted timing before any edit. A split net keeps its extracted network in the
# timer, which then misreads it, so the figures after the edits come only from the
# extraction at the end.
proc add_buffer {master loads x y} {
  set name eco_$::eco_cells
  incr ::eco_cells
  set input [[lindex $loads 0] getNet]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
}

# A driver already at its largest drive keeps its nearer loads, and a buffer placed
# among the loads over the slew limit takes them over.
proc split_slew_loads {} {
  set report [electrical_violators -max_slew]
  set loads {}
  foreach line [split $report \n] {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    dict lappend loads [get_full_name [get_nets -of_objects $pin]] [sta::sta_to_db_pin $pin]
  }
  dict for {net iterms} $loads {
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] left bottom
      set x [expr {$x + $left}]
      set y [expr {$y + $bottom}]
    }
    set count [llength $iterms]
    add_buffer BUFx8_ASAP7_75t_SL $iterms [expr {$x / $count}] [expr {$y / $count}]
    puts "ECO: $count loads of $net over the slew limit moved to a new buffer"
  }
}

# A driver at its largest drive and still over its capacitance limit keeps only a
# short wire to a buffer beside it, which takes over every load. On the seventh pass
# that was u_selector/_08700_ (AOI21x1), with 22.5 fF of wire to one flop.
proc split_capacitance_loads {setup_reserve} {
  foreach line [split [electrical_violators -max_capacitance] \n] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
    if {$pin eq "" || [get_property $pin direction] ne "output"} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $setup_reserve} {
      puts "ECO: [get_full_name $pin] keeps its loads for its setup slack of $slack ps"
      continue
    }
    set driver [sta::sta_to_db_pin $pin]
    set net [$driver getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} continue
    lassign [[$driver getInst] getLocation] x y
    add_buffer BUFx4_ASAP7_75t_SL $loads $x $y
    puts "ECO: [llength $loads] loads of [$net getName] over the capacitance limit moved to a new buffer"
  }
}

# The input pins of the worst hold path to an endpoint, from the endpoint back, and
# without the launching register's clock pin.
proc hold_path_inputs {endpoint} {
  tee -quiet -variable report [list report_checks -path_delay min -to $endpoint -fields {input_pin} -digits 4]
  set pins {}
  set launched 0
  foreach line [split $report \n] {
    if {[string match *data\ arrival\ time* $line]} break
    if {![regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+)\s+\((\S+)\)$} $line -> name cell]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      set launched 1
    } elseif {[get_property $pin direction] eq "output"} {
      set launched 1
    } elseif {$launched} {
      set pins [linsert $pins 0 $pin]
    }
  }
  return $pins
}

# Each endpoint under the hold target gets a chain of buffers, one for every 10 ps
# that it lacks, which is what a BUFx2 in RVT gives at FF after the sharper slew
# raises the flop's hold time. The chain goes on the input pin nearest the endpoint
# on its worst hold path whose setup slack keeps the reserve after 30 ps a buffer,
# a buffer's delay at SS, so that setup paths that share only the endpoint are
# spared.
proc buffer_hold_endpoints {target reserve} {
  tee -quiet -variable report "report_checks -path_delay min -slack_max $target -group_path_count 100000 -endpoint_path_count 1 -format end"
  set buffers 0
  set endpoints 0
  set upstream 0
  set refused {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line -> name slack]} continue
    set endpoint [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$endpoint eq ""} {
      lappend refused $name
      continue
    }
    set count [expr {int(ceil(($target - $slack) / 10.0))}]
    set chosen ""
    foreach pin [hold_path_inputs $endpoint] {
      if {[get_property $pin slack_max] >= $reserve + 30.0 * $count} {
        set chosen $pin
        break
      }
    }
    if {$chosen eq ""} {
      lappend refused $name
      continue
    }
    if {$chosen ne $endpoint} {
      incr upstream
    }
    set iterm [sta::sta_to_db_pin $chosen]
    lassign [[$iterm getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      add_buffer BUFx2_ASAP7_75t_R [list $iterm] $x $y
    }
    incr buffers $count
    incr endpoints
  }
  puts "ECO: $buffers hold buffers for $endpoints endpoints, $upstream of them ahead of the endpoint"
  if {[llength $refused]} {
    puts "ECO: [llength $refused] hold endpoints left without buffers for their setup slack or as ports, first [lrange $refused 0 4]"
  }
}

# The buffer phase runs only with ECO_BUFFERS=1. Its route breaks corner spacing
# against the held nets, and the check loop above did not settle on the eighth pass:
# the blockages left shorts between the rerouted nets.
set buffering [expr {[info exists ::env(ECO_BUFFERS)] && $::env(ECO_BUFFERS)}]
if {$repairing && [violations] > 0 && !$buffering} {
  puts "ECO: [violations] kinds of violation left, which only the buffer phase (ECO_BUFFERS=1) repairs"
} elseif {$repairing && [violations] > 0} {
  puts "ECO: [violations] kinds of violation left for buffers and sizing"
  # The fillers make room for the new cells and come back after the route.
  remove_fillers
  set cells_before [llength [$block getInsts]]
  set masters_before [masters]
  set eco_cells 0
  upsize_slew_drivers
  split_slew_loads
  split_capacitance_loads 5

  # The port budgets count from the register nearest the mean clock arrival, which
  # sign-off picks at each corner alone and this session for both corners at once.
  # Sign-off then read hold from the point and scan ports 7 to 10 ps worse, so the
  # hold buffers are chosen with the SDC's minimum input delays 10 ps early, and the
  # SDC's own lines are set again after it.
  set file [open $func_sdc]
  set port_lines [lsearch -all -inline -regexp [split [read $file] \n] {^set_input_delay .* -min 0 \[get_ports .*\]$}]
  close $file
  if {[llength $port_lines] == 0} {
    error "ECO: no minimum input delay of 0 in $func_sdc"
  }
  foreach line $port_lines {
    regexp {^(.* -min) 0 (\[get_ports .*\])$} $line -> head ports
    uplevel #0 "$head -10 $ports"
  }
  buffer_hold_endpoints 5.0 5.0
  foreach line $port_lines {
    uplevel #0 $line
  }
  puts "ECO: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
  place_changed_cells $masters_before
  global_connect
  route_changed_nets $before

  set fillers {}
  foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
} elseif {!$repairing} {
  puts "ECO: no setup, hold, slew or capacitance violation; the routed design is written as it is"
}

# Every net keeps a wire.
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
