# ROUTE OF THE WHOLE BLOCK
# Every signal wire is removed and the block is routed again from its placement, so
# that the router checks each wire against all the others. Routing the changed nets
# alone, with the others held as special wires or kept without their guides, broke
# spacing against the held wires and did not settle.
#
# A new global route of every net moved unchanged nets as well. On the fourteenth
# pass it took the splitter's wire12665 net from 33 to 43 fF and its wire delay
# from 49 to 81 ps, and setup from -3.0 to -76.4 ps at SS. So each unchanged net
# keeps the guides it was routed in, and only the nets of new or moved cells take
# those of the new global route.
proc route_block {changed_cells name} {
  set block [ord::get_db_block]
  set reports $::build_dir/reports

  # CHANGED NETS
  set changed {}
  foreach cell $changed_cells {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      error "$name route: changed cell $cell not found"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }

  # KEPT GUIDES
  set kept {}
  set kept_guides 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[llength $guides] == 0} continue
    lappend kept $net $guides
    incr kept_guides [llength $guides]
  }
  puts "$name route: [dict size $changed] nets of [llength $changed_cells] new or moved cells take new guides,\
    [expr {[llength $kept] / 2}] nets keep their $kept_guides guides"

  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
  puts "$name route: $removed wires removed"

  # GLOBAL ROUTE
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_routing_adjustments
  pin_access
  global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $reports/${name}_congestion.rpt -verbose

  foreach {net guides} $kept {
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper terminal
      set box [odb::Rect]
      $box init $x0 $y0 $x1 $y1
      set created [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $created setIsJumper $jumper
      $created setIsConnectedToTerm $terminal
    }
  }

  # DETAILED ROUTE
  detailed_route -output_drc $reports/${name}_drc.rpt -output_maze $::build_dir/logs/${name}_maze.log \
    -drc_report_iter_step 10 -verbose 1
  set markers [regexp -all {violation type} [exec cat $reports/${name}_drc.rpt]]
  puts "$name route: $markers violations left"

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
    error "$name route: [llength $unwired] nets without a wire, first [lindex $unwired 0]"
  }
}
