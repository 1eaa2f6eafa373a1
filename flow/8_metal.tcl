source flow/settings.tcl
source flow/corners.tcl
set reports $build_dir/reports

# STATUS.JOB_ERROR and ID version 0x02 by metal only, on the released base. The
# change is found by query in the base netlist and made by moving pins of spare
# cells and version ties between nets. No cell is added, removed, moved or resized,
# and only the nets whose pins changed are routed again, in a routing session of
# their own in which every other net is held as special wires. The stage runs in
# the build of c462e59; the current layout carries the change in its RTL.
set input $build_dir/7_eco.odb
if {[info exists ::env(METAL_INPUT)]} {
  set input $::env(METAL_INPUT)
}
set output 8_metal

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
        error "metal change: wire opcode $op on [[$wire getNet] getName] is not read"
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
          error "metal change: a $kind path with a non-default rule on [$net getName] is not written"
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
          error "metal change: via $name of [$net getName] is not in the block"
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

# HELD NETS
# The detailed router rips up and checks every regular net that it reads, so the
# routing session reads the DEF (from the database it crashes), and every net but
# the changed ones is made special, with its shapes as special wires, which the
# router leaves as they are.
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    return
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
        lappend shapes [list $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # The walk leaves out the router's patches, each given from the point before it.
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
        lappend shapes [list $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
        incr ::patches
      }
    }
  }
  $net setSpecial
  set special [odb::dbSWire_create $net ROUTED]
  foreach arguments $shapes {
    odb::dbSBox_create $special {*}$arguments NONE
  }
  odb::dbWire_destroy $wire
}

# MARKERS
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

# CHECK SESSION
# The router keeps corner spacing only among the nets that it routes, not against
# the held nets' special wires. Its own check runs on a database in which every net
# is regular again, one 40 um tile at a time.
if {[info exists ::env(METAL_STEP)] && $::env(METAL_STEP) eq "check"} {
  read_db $::env(METAL_CHECK_ODB)
  set file [open $build_dir/${output}_tiles.txt]
  set tiles [split [read -nonewline $file] \n]
  close $file
  set report [open $::env(METAL_CHECK_REPORT) w]
  set index 0
  foreach tile $tiles {
    drt::check_drc -box $tile -output_file $build_dir/${output}_tile.rpt -marker_name tile$index
    set file [open $build_dir/${output}_tile.rpt]
    puts $report "tile: $tile"
    puts -nonewline $report [read $file]
    close $file
    incr index
  }
  close $report
  file delete $build_dir/${output}_tile.rpt
  exit
}

# ROUTING SESSION
if {[info exists ::env(METAL_STEP)] && $::env(METAL_STEP) eq "route"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $build_dir/${output}_route.def
  set block [ord::get_db_block]
  set file [open $build_dir/${output}_route_nets.txt]
  set changed [split [read -nonewline $file] \n]
  close $file

  set walk [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set patches 0
  set held 0
  set routing {}
  foreach name $changed {
    dict set routing $name 1
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routing [$net getName]]} continue
    hold_net $net
    incr held
  }
  puts "metal change: $held nets held as special wires with $patches patches, [dict size $routing] nets to route"

  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_routing_adjustments
  global_route -allow_congestion -congestion_report_file $reports/${output}_congestion.rpt -verbose
  detailed_route -output_drc $reports/${output}_route_drc.rpt -droute_end_iter 6 -verbose 1

  set markers [regexp -all {violation type} [exec cat $reports/${output}_route_drc.rpt]]
  set file [open $build_dir/${output}_wires.txt w]
  foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      puts $file [list $name 0 {}]
    } else {
      puts $file [list $name [$wire length] [wire_steps $wire]]
    }
  }
  close $file
  puts "metal change: detailed route of the changed nets left $markers markers"
  if {$markers > 0} {
    set named {}
    foreach {key sources} [read_markers $reports/${output}_route_drc.rpt] {
      foreach name [marker_nets $sources] {
        if {![dict exists $routing $name]} {
          dict set named $name 1
        }
      }
    }
    set file [open $build_dir/${output}_marked_nets.txt w]
    puts $file [join [dict keys $named] \n]
    close $file
    error "metal change: $markers router markers left, [dict size $named] held nets named by them, see $reports/${output}_route_drc.rpt"
  }
  exit
}

# BASE DATABASE
load_routed_stage $input
set block [ord::get_db_block]
set db [ord::get_db]

proc clean_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc find_cell {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [clean_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "metal change: [llength $found] cells match $pattern, 1 expected"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal change: [clean_name $inst]/$pin is on no net"
  }
  return $net
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "metal change: [clean_name $inst] has no output"
}

proc function {inst} {
  regsub {x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
  return $name
}

# The logic cell that drives a net, through any buffers that repair added.
proc logic_driver {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [function $driver] ni {BUF HB1 HB2 HB3 HB4}} {
      return $driver
    }
    set net [pin_net $driver A]
  }
}

# The loads of a net, through any buffers, as {cell pin} pairs.
proc logic_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[function $inst] in {BUF HB1 HB2 HB3 HB4}} {
      lappend loads {*}[logic_loads [[output_pin $inst] getNet]]
    } else {
      lappend loads [list $inst [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

# Whether a cell's input cone reaches a register's output within a few levels.
proc cone_reaches {inst register levels} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [logic_driver [$iterm getNet]]
    if {$driver eq ""} continue
    if {$driver eq $register} {
      return 1
    }
    if {$levels > 1 && ![[$driver getMaster] isSequential] && [cone_reaches $driver $register [expr {$levels - 1}]]} {
      return 1
    }
  }
  return 0
}

set changed_nets {}
set used_cells {}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::changed_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::changed_nets [$net getName]
  puts "metal change: [clean_name $inst]/$pin from [expr {$old eq "NULL" ? "no net" : [clean_name $old]}] to [clean_name $net]"
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  return $net
}

proc use_spare {name} {
  set inst [find_cell $name]
  $inst setDoNotTouch 0
  lappend ::used_cells $inst
  return $inst
}

# DONE'S SET AND HOLD TERMS
# DONE's next state is an AO33: one branch ANDs the job-end terms, the other ANDs
# DONE itself with not-CLEAR and the reset. JOB_ERROR takes the same branches, with
# the captured load-error flag added to the first and JOB_ERROR in place of DONE.
set done [find_cell {u_reg_port/done$*}]
set done_gate [logic_driver [pin_net $done D]]
if {[function $done_gate] ne "AO33"} {
  error "metal change: DONE is driven by [clean_name $done_gate] ([function $done_gate]), an AO33 expected"
}
set set_nets {}
set hold_nets {}
foreach branch {{A1 A2 A3} {B1 B2 B3}} {
  set nets [lmap pin $branch {pin_net $done_gate $pin}]
  set feedback ""
  foreach net $nets {
    set driver [logic_driver $net]
    if {$driver ne "" && [function $driver] eq "INV" && [logic_driver [pin_net $driver A]] eq $done} {
      set feedback $net
    }
  }
  if {$feedback eq ""} {
    set set_nets $nets
  } else {
    set hold_nets [lmap net $nets {expr {$net eq $feedback ? [continue] : $net}}]
  }
}
if {[llength $set_nets] != 3 || [llength $hold_nets] != 2} {
  error "metal change: DONE's gate [clean_name $done_gate] has no set and hold branches"
}
set load_error [find_cell {u_reg_port/load_error$*}]
set load_error_n [pin_net $load_error QN]

# STATUS READ PATH
# reg_rdata[6]'s next state is a NOR2 of the read qualifier and the inverted value
# multiplexer. The STATUS select, active low, is the partner of LOAD_ERROR on the
# OAI22 of bit 5.
set read_flop [find_cell {u_reg_port/reg_rdata\[6\]$*}]
set read_gate [logic_driver [pin_net $read_flop D]]
if {[function $read_gate] ne "NOR2"} {
  error "metal change: reg_rdata\[6\] is driven by [clean_name $read_gate] ([function $read_gate]), a NOR2 expected"
}
set points_flop [find_cell {u_reg_port/points\[6\]$*}]
set read_value ""
set read_qualifier ""
foreach pin {A B} {
  set net [pin_net $read_gate $pin]
  set driver [logic_driver $net]
  if {$driver ne "" && [cone_reaches $driver $points_flop 3]} {
    set read_value $net
  } else {
    set read_qualifier $net
  }
}
if {$read_value eq "" || $read_qualifier eq ""} {
  error "metal change: the inputs of [clean_name $read_gate] are not a value and a qualifier"
}
set status_select_n ""
foreach load [logic_loads $load_error_n] {
  lassign $load inst pin
  if {[function $inst] ne "OAI22"} continue
  set partner [dict get {A1 A2 A2 A1 B1 B2 B2 B1} $pin]
  set status_select_n [pin_net $inst $partner]
}
if {$status_select_n eq ""} {
  error "metal change: no OAI22 of the STATUS read takes LOAD_ERROR"
}

# JOB_ERROR FLOP
# The spare flop's Q holds JOB_ERROR, so its QN gives the inverted flag that both
# the hold term and the read path need:
#   D = OAI22(NAND2(set0, set1), NAND2(set2, load_error), NAND2(hold0, hold1), QN)
set flop [use_spare spare_reg_port_0_flop_0]
set job_error_n [pin_net $flop QN]
set load_error_inverter [use_spare spare_reg_port_0_inv_0]
set set_low [use_spare spare_reg_port_0_nand_0]
set set_high [use_spare spare_reg_port_0_nand_1]
set hold [use_spare spare_reg_port_1_nand_0]
set next [use_spare spare_reg_port_0_oai_0]

set load_error_net [new_net metal_load_error]
move_pin $load_error_inverter A $load_error_n
move_pin $load_error_inverter Y $load_error_net
set set_low_net [new_net metal_set_low_n]
move_pin $set_low A [lindex $set_nets 0]
move_pin $set_low B [lindex $set_nets 1]
move_pin $set_low Y $set_low_net
set set_high_net [new_net metal_set_high_n]
move_pin $set_high A [lindex $set_nets 2]
move_pin $set_high B $load_error_net
move_pin $set_high Y $set_high_net
set hold_net [new_net metal_hold_n]
move_pin $hold A [lindex $hold_nets 0]
move_pin $hold B [lindex $hold_nets 1]
move_pin $hold Y $hold_net
set next_net [new_net metal_job_error_next]
move_pin $next A1 $set_low_net
move_pin $next A2 $set_high_net
move_pin $next B1 $hold_net
move_pin $next B2 $job_error_n
move_pin $next Y $next_net
move_pin $flop D $next_net

# STATUS BIT 6
#   reg_rdata[6] D = AOI22(qualifier, 1, value_n, NOT NOR2(select_n, QN))
set select [use_spare spare_reg_port_0_nor_0]
set select_inverter [use_spare spare_reg_port_0_inv_1]
set bit_gate [use_spare spare_reg_port_0_aoi_0]
set tie_high [use_spare spare_reg_port_0_tie_high]
set high_net [new_net metal_high]
move_pin $tie_high H $high_net
set select_net [new_net metal_job_error_read]
move_pin $select A $status_select_n
move_pin $select B $job_error_n
move_pin $select Y $select_net
set select_n_net [new_net metal_job_error_read_n]
move_pin $select_inverter A $select_net
move_pin $select_inverter Y $select_n_net
set bit_net [new_net metal_read_bit6]
move_pin $bit_gate A1 $read_qualifier
move_pin $bit_gate A2 $high_net
move_pin $bit_gate B1 $read_value
move_pin $bit_gate B2 $select_n_net
move_pin $bit_gate Y $bit_net
move_pin $read_flop D $bit_net

# VERSION 0x02
# Bit 0 leaves its tie-high for its tie-low, and bit 1 the other way round.
foreach {bit from to} {0 high low 1 low high} {
  set source [find_cell "u_reg_port/u_version.g_bit\\\[$bit\\\].u_$from"]
  set target [find_cell "u_reg_port/u_version.g_bit\\\[$bit\\\].u_$to"]
  set loads [logic_loads [[output_pin $source] getNet]]
  if {[llength $loads] != 1} {
    error "metal change: version bit $bit's $from tie drives [llength $loads] pins"
  }
  $target setDoNotTouch 0
  set target_net [[output_pin $target] getNet]
  if {$target_net eq "NULL"} {
    set target_net [new_net metal_version_$bit]
    move_pin $target [[[output_pin $target] getMTerm] getName] $target_net
  }
  lassign [lindex $loads 0] inst pin
  move_pin $inst $pin $target_net
  $target setDoNotTouch 1
}

# The used spares are held against the resizer again.
foreach inst $used_cells {
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}


# ROUTE OF THE CHANGED NETS
set changed_nets [lsort -unique $changed_nets]
puts "metal change: [llength $used_cells] cells used: [lmap inst $used_cells {clean_name $inst}]"
puts "metal change: [llength $changed_nets] nets to route again: $changed_nets"
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set wire_boxes {}
set neighbours {}

# The given nets are routed in the routing session. Their wires come back into this
# database, and the names of the nets routed there are returned. A held net that a
# marker names is routed with the changed nets in a new session, up to three.
proc route_session {changed} {
  write_def $::build_dir/${::output}_route.def
  for {set attempt 1} {1} {incr attempt} {
    set file [open $::build_dir/${::output}_route_nets.txt w]
    puts $file [join $changed \n]
    close $file
    file delete $::build_dir/${::output}_wires.txt $::build_dir/${::output}_marked_nets.txt
    set failed [catch {exec env METAL_STEP=route openroad -no_init -exit -threads [ord::thread_count] flow/8_metal.tcl >@ stdout 2>@ stderr} message]
    if {!$failed} break
    if {$attempt == 3 || ![file exists $::build_dir/${::output}_marked_nets.txt]} {
      error "metal change: routing session $attempt failed: $message"
    }
    set file [open $::build_dir/${::output}_marked_nets.txt]
    set marked [split [read -nonewline $file] \n]
    close $file
    if {[llength $marked] == 0} {
      error "metal change: routing session $attempt left markers on no held net: $message"
    }
    lappend changed {*}$marked
    foreach name $marked {
      dict set ::neighbours $name 1
    }
    puts "metal change: routing session $attempt left markers, [llength $marked] held nets that they name are routed with the changed nets: $marked"
  }

  set file [open $::build_dir/${::output}_wires.txt]
  set routed {}
  while {[gets $file line] >= 0} {
    lassign $line name length steps
    lappend routed $name
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$length == 0} {
      if {[$net getITermCount] + [$net getBTermCount] > 1} {
        error "metal change: $name has no wire from the routing session"
      }
      continue
    }
    set wire [build_wire $net $steps]
    if {[$wire length] != $length} {
      error "metal change: the wire of $name came back with [$wire length] words instead of $length"
    }
    set xs {}
    set ys {}
    foreach step $steps {
      if {[lindex $step 0] in {point extended}} {
        lappend xs [lindex $step 2]
        lappend ys [lindex $step 3]
      }
    }
    dict set ::wire_boxes $name [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
  close $file
  if {[llength $routed] < [llength $changed]} {
    error "metal change: the routing session returned [llength $routed] of [llength $changed] nets"
  }
  return $routed
}

# CORNER SPACING
# The check runs on the tiles that the routed wires reach, on this database and on
# the base. A marker that the base has as well lies between two nets that were not
# routed here and is not counted. The router keeps no corner spacing against held
# wires, and a blockage over such a marker kept the next session from a pin (a short
# and two spacing markers on the first routed base), so a new marker sends both of
# its nets back to a routing session: the routed one and its held neighbour.
proc check_tiles {odb tiles name} {
  set file [open $::build_dir/${::output}_tiles.txt w]
  puts $file [join $tiles \n]
  close $file
  exec env METAL_STEP=check METAL_CHECK_ODB=$odb METAL_CHECK_REPORT=$::reports/$name.rpt \
    openroad -no_init -exit -threads [ord::thread_count] flow/8_metal.tcl > $::reports/$name.log 2>@ stderr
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
  set base_markers [check_tiles $::input $tiles ${::output}_check_base]
  write_db $::build_dir/${::output}_check.odb
  set markers [check_tiles $::build_dir/${::output}_check.odb $tiles ${::output}_check]
  file delete $::build_dir/${::output}_check.odb

  set routing {}
  foreach name $routed {
    dict set routing $name 1
  }
  set marked {}
  set count 0
  dict for {key sources} $markers {
    if {[dict exists $base_markers $key]} continue
    incr count
    lassign $key type layer box
    puts "metal change: new marker $type on $layer at $box: $sources"
    set nets [marker_nets $sources]
    set own 0
    foreach name $nets {
      if {[dict exists $routing $name]} {
        incr own
      }
    }
    if {$own == 0} {
      error "metal change: a new marker names no routed net: $sources"
    }
    foreach name $nets {
      dict set marked $name 1
      if {![dict exists $routing $name]} {
        dict set ::neighbours $name 1
      }
    }
  }
  puts "metal change: [llength $tiles] tiles checked, [dict size $base_markers] markers in the base, $count new markers on [dict size $marked] nets"
  return [dict keys $marked]
}

# On the first routed base the markers fell from 11 to 2 and 1 in three checks,
# each rerouted neighbour meeting a new held wire, so up to six checks run.
set routed [route_session $changed_nets]
for {set check 1} {1} {incr check} {
  set marked [corner_spacing_nets $routed]
  if {[llength $marked] == 0} break
  if {$check == 6} {
    error "metal change: new markers on [llength $marked] nets after $check checks"
  }
  foreach name $marked {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set routed [lsort -unique [concat $routed [route_session $marked]]]
}
puts "metal change: [llength $routed] nets routed: $routed"
puts "metal change: [dict size $neighbours] of them neighbours of the changed nets: [dict keys $neighbours]"

# Every net with two pins or more has a wire.
set unwired {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[$net getITermCount] + [$net getBTermCount] > 1} {
    lappend unwired [$net getName]
  }
}
if {[llength $unwired]} {
  error "metal change: [llength $unwired] nets without a wire, first [lindex $unwired 0]"
}
set file [open $build_dir/${output}_nets.txt w]
puts $file [join $routed \n]
close $file

save_stage $output
set physical_cells TAPCELL_ASAP7_75t_L
foreach vt {L R SL} {
  lappend physical_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical_cells $build_dir/$output.v
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $build_dir/$output.def

# EXTRACTION
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$output.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$output.spef
}
report_stage_timing $reports/$output.txt
