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
# about 55 fF and the slew at the clock pins to 93 ps at TT, against 60. The clock
# gates' tree becomes the common trunk below, so its leaves take at most 4 gates
# within 40 um. With the builder's 176 um, the trunk's leaf nets were long and the
# latest gate's registers came 29 ps later. The trunk nets get the tool's
# double-spacing rule.
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 15 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 40 \
  -apply_ndr root_only -repair_clock_nets

# BUILDER'S DELAY BUFFERS
# The builder delays gated subtrees and the register tree against each other by its own
# delay model, and missed by up to 165 ps at SS. Its delay buffers are taken out, and
# the tree is balanced on the timer's arrivals below.
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {(^|/)delaybuf_[0-9]+_} [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "$removed delay buffers of the builder removed"

# CLOCK TREE WALK
# Each net below core_clk, top down, with the input pin of the clock cell that drives
# it, the register and macro clock pins on it and the input pins of the clock cells it
# feeds. The builder's dummy loads have no output net and are left out.
proc walk_clock_tree {} {
  set tree {}
  set pending [list [[[ord::get_db_block] findBTerm core_clk] getNet] NULL]
  while {[llength $pending]} {
    set pending [lassign $pending net entry]
    set sinks {}
    set cells {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match BUF* [$master getName]] || ([string match ICG* [$master getName]] && $pin eq "CLK")} {
        set out [[lindex [lmap o [$inst getITerms] {expr {[$o isOutputSignal] ? $o : [continue]}}] 0] getNet]
        if {$out eq "NULL"} continue
        lappend cells $iterm
        lappend pending $out $iterm
      } elseif {[$master isBlock] || ($pin eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]])} {
        lappend sinks $iterm
      }
    }
    dict set tree [$net getName] [list $net $entry $sinks $cells]
  }
  return $tree
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {point} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value $point {expr {$value / double($units)}}]
}

proc registers_of {sinks} {
  return [lmap iterm $sinks {expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}}]
}

# Halves a group of pins across its longer side until each part fits.
proc split_pins {pins size reach} {
  set xs [lmap pin $pins {lindex [pin_center $pin] 0}]
  set ys [lmap pin $pins {lindex [pin_center $pin] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $size && $width + $height <= $reach} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap pin $pins {list [lindex [pin_center $pin] $axis] $pin}]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_pins [lmap item [lrange $sorted 0 $half-1] {lindex $item 1}] $size $reach] \
                 [split_pins [lmap item [lrange $sorted $half end] {lindex $item 1}] $size $reach]]
}

estimate_parasitics -placement
set_propagated_clock [all_clocks]

# LEAVES
# The builder clusters only nets of some 200 sinks or more. Below that it stops its
# H-tree at 15 sinks a branch, and spread gated nets (the iteration and best-point
# registers, about 100 each over 60 um) came to 20 or more registers and 25 fF on a
# buffer, 180 ps of slew at SS. It also leaves registers on buffers that drive further
# buffers. The registers of such a net, or of a leaf whose clock pins see more than
# 45 ps at SS, are regrouped under leaf buffers of their own, at most 8 within 20 um.
set leaf_slew 45.0
set leaf_count 0
dict for {name node} [walk_clock_tree] {
  lassign $node net entry sinks cells
  set registers [registers_of $sinks]
  if {[llength $registers] == 0} continue
  set worst [tcl::mathfunc::max {*}[lmap iterm $registers {get_property [sta_pin $iterm] slew_max_rise}]]
  if {[llength $cells] == 0 && $worst <= $leaf_slew} continue
  foreach group [split_pins $registers 8 [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]] {
    set x 0
    set y 0
    foreach iterm $group {
      lassign [pin_center $iterm] pin_x pin_y
      set x [expr {$x + $pin_x / double([llength $group])}]
      set y [expr {$y + $pin_y / double([llength $group])}]
    }
    insert_buffer -buffer_cell $clock_buffer -load_pins [lmap iterm $group {sta_pin $iterm}] \
      -location [microns [list $x $y]] -buffer_name clock_leaf_$leaf_count -net_name clock_leaf_$leaf_count
    incr leaf_count
  }
}
puts "$leaf_count leaf buffers added"
estimate_parasitics -placement

# COMMON TRUNK
# The builder gives the clock gates a tree of their own and the ungated registers
# another, and the two part at the port. A path between a gated and an ungated
# register then had no common clock path, and the derates cost it 58 ps at SS.
# The gates' tree is kept as the trunk of both. Each register leaf of the other tree
# is hung on the latest trunk net within reach, and the rest of that tree is removed.
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc output_net {inst} {
  return [[lindex [lmap o [$inst getITerms] {expr {[$o isOutputSignal] ? $o : [continue]}}] 0] getNet]
}

set tree [walk_clock_tree]
set port_net [[$block findBTerm core_clk] getNet]
set branch {}
dict for {name node} $tree {
  lassign $node net entry sinks cells
  if {$entry eq "NULL"} continue
  set above [$entry getNet]
  if {[string match ICG* [[[$entry getInst] getMaster] getName]]} {
    dict set branch $name gated
  } elseif {$above eq $port_net} {
    dict set branch $name [expr {[string match *_regs $name] ? "registers" : "trunk"}]
  } else {
    dict set branch $name [dict get $branch [$above getName]]
  }
}
set kinds [lsort -unique [dict values $branch]]
if {"registers" ni $kinds || "trunk" ni $kinds} {
  error "core_clk: the builder made no separate register tree and gate tree ($kinds)"
}

# trunk nets with their arrival and pin places
set trunk {}
set gated_arrivals {}
dict for {name node} $tree {
  if {![dict exists $branch $name]} continue
  lassign $node net entry sinks cells
  switch [dict get $branch $name] {
    trunk {
      dict set trunk $name [list $net [get_property [sta_pin [$net getFirstOutput]] arrival_max_rise] \
        [lmap iterm [$net getITerms] {pin_center $iterm}]]
    }
    gated {
      lappend gated_arrivals {*}[lmap iterm [registers_of $sinks] {get_property [sta_pin $iterm] arrival_max_rise}]
    }
  }
}
set target [mean $gated_arrivals]

# leaves onto the trunk
set units [$block getDbUnitsPerMicron]
set upper_cells {}
set grafts {}
dict for {name node} $tree {
  if {![dict exists $branch $name] || [dict get $branch $name] ne "registers"} continue
  lassign $node net entry sinks cells
  set registers [registers_of $sinks]
  if {[llength $registers] == 0} {
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] in {A Y}} {
        dict set upper_cells [[$iterm getInst] getName] 1
      }
    }
    continue
  }
  set leaf_delay [expr {[mean [lmap iterm $registers {get_property [sta_pin $iterm] arrival_max_rise}]] - [get_property [sta_pin $entry] arrival_max_rise]}]
  lassign [pin_center $entry] entry_x entry_y
  set best ""
  foreach reach {15 25 40 60 100 400} {
    dict for {trunk_name place} $trunk {
      lassign $place trunk_net arrival pins
      if {$arrival + $leaf_delay > $target} continue
      set distances [lmap pin $pins {expr {abs([lindex $pin 0] - $entry_x) + abs([lindex $pin 1] - $entry_y)}}]
      set distance [tcl::mathfunc::min {*}$distances]
      if {$distance > $reach * $units} continue
      if {$best eq "" || $arrival > $best_arrival} {
        set best $trunk_net
        set best_arrival $arrival
        set best_distance $distance
        set best_place [lindex $pins [lsearch -exact $distances $distance]]
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    error "register leaf $name finds no trunk net"
  }
  lappend grafts $entry $best $best_place
  puts [format "%s: %d registers, %.1f ps deep, on %s at %.1f ps, %.1f um away" $name [llength $registers] \
    $leaf_delay [$best getName] $best_arrival [expr {$best_distance / double($units)}]]
}
foreach {entry net place} $grafts {
  $entry disconnect
  $entry connect $net
  dict unset upper_cells [[$entry getInst] getName]
}

# the register tree above its leaves, and its dummy loads
set removed 0
set found 1
while {$found} {
  set found 0
  foreach name [dict keys $upper_cells] {
    set inst [$block findInst $name]
    set output [output_net $inst]
    if {$output ne "NULL" && [llength [lmap iterm [$output getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]]} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    dict unset upper_cells $name
    incr removed
    set found 1
  }
}
if {[dict size $upper_cells]} {
  error "register tree cells still driving loads: [dict keys $upper_cells]"
}
puts "[expr {[llength $grafts] / 3}] register leaves on the trunk, $removed cells of the register tree removed"

# TRUNK TAPS
# Each hung leaf takes a delay buffer beside the trunk pin nearest to it, which drives
# the branch wire. Without them 17 leaf wires loaded one trunk net, and the latest
# gate's registers came 15 ps later. The balance below would delay these leaves anyway.
estimate_parasitics -placement
set tap_count 0
foreach {entry net place} $grafts {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [sta_pin $entry] -location [microns $place] \
    -buffer_name clock_tap_$tap_count -net_name clock_tap_$tap_count
  incr tap_count
}
estimate_parasitics -placement

# SRAMS ON THE REGISTER TREE
# Each macro gets a leaf buffer of its own on the net above the nearest leaf of the
# ungated core_clk tree, so it is clocked with the registers around it. Hung on the
# nearest net with registers instead, two macros and five buffers took one net to 80 fF.
proc gated {tree entry} {
  for {} {$entry ne "NULL"} {set entry [lindex [dict get $tree [[$entry getNet] getName]] 1]} {
    if {[string match ICG* [[[$entry getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set tree [walk_clock_tree]
set leaves {}
dict for {name node} $tree {
  lassign $node net entry sinks cells
  if {[llength $cells] || [llength [registers_of $sinks]] == 0 || $entry eq "NULL" || [gated $tree $entry]} continue
  lappend leaves $entry [pin_center $entry]
}
puts "[expr {[llength $leaves] / 2}] ungated core_clk leaves"

foreach {pin root} $macro_clock_pins {
  if {[$root getName] ne "core_clk"} {
    error "[[$pin getInst] getName] was clocked by [$root getName]"
  }
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach {entry place} $leaves {
    set distance [expr {abs([lindex $place 0] - $pin_x) + abs([lindex $place 1] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $entry
      set best_distance $distance
    }
  }
  $pin connect [$best getNet]
  set macro [[$pin getInst] getName]
  estimate_parasitics -placement
  insert_buffer -buffer_cell $clock_buffer -load_pins [sta_pin $pin] -location [microns [list $pin_x $pin_y]] \
    -buffer_name [string map {/ _ \\ {} [ {} ] {}} $macro]_clock -net_name [string map {/ _ \\ {} [ {} ] {}} $macro]_clk
  puts [format "%s clk from %s, %.1f um away" $macro [[$best getNet] getName] [microns $best_distance]]
}
estimate_parasitics -placement

# LEGAL PLACES
# The builder moves each clock gate to the middle of its sinks, over a macro at times,
# and the new leaf buffers stand on other cells. Legalized only after timing repair,
# three bucket and selector gates moved by 17 um, and their balanced registers by up to
# 30 ps, so the tree is legalized before it is balanced.
detailed_placement
estimate_parasitics -placement

# BALANCE
# With the builder's delays, the gates' mean register arrivals spread from 355 to
# 519 ps at SS, while most gates' own registers lay within 10 ps. Each group of
# sinks on one net is brought to within 8 ps of the latest group's mean arrival, less
# up to three quarters of a delay buffer (about 27 ps). The buffers stand as high in
# the tree as every group below allows, so that one chain serves a whole subtree.
# Without the 8 ps, leaves were delayed one at a time, 700 buffers for no less skew.
set delay_cell BUFx2_ASAP7_75t_L
set delay_step 25.0
set delay_tolerance 8.0
set delay_count 0
for {set round 0} {$round < 8} {incr round} {
  set tree [walk_clock_tree]
  set means {}
  dict for {name node} $tree {
    lassign $node net entry sinks cells
    if {[llength $sinks] == 0} continue
    set arrivals [lmap iterm $sinks {get_property [sta_pin $iterm] arrival_max_rise}]
    dict set means $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  if {$round == 0} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
    puts "latest group: [lindex [lsort -real -stride 2 -index 1 -decreasing $means] 0]"
  }
  puts [format "balance round %d: group means %.1f to %.1f ps, target %.1f, step %.1f" $round \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $target $delay_step]

  # the delay each net can take: its own sinks' and every net below it
  set spare {}
  foreach name [lreverse [dict keys $tree]] {
    lassign [dict get $tree $name] net entry sinks cells
    set margin [expr {[dict exists $means $name] ? $target - $delay_tolerance - [dict get $means $name] : 1e9}]
    foreach cell $cells {
      set below [[lindex [lmap o [[$cell getInst] getITerms] {expr {[$o isOutputSignal] ? $o : [continue]}}] 0] getNet]
      set margin [expr {min($margin, [dict get $spare [$below getName]])}]
    }
    dict set spare $name $margin
  }

  # top down, so that what a net can't use as a whole buffer passes to the nets below
  set added {}
  set applied {}
  dict for {name node} $tree {
    lassign $node net entry sinks cells
    if {$entry eq "NULL"} {
      dict set applied $name 0.0
      continue
    }
    set above [dict get $applied [[$entry getNet] getName]]
    if {[dict get $spare $name] > 1e8} {
      puts "clock net $name reaches no sink, left as it is"
      dict set applied $name $above
      continue
    }
    set count [expr {max(0, min(4, int(([dict get $spare $name] - $above) / $delay_step + 0.25)))}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $delay_cell -load_pins [sta_pin $entry] \
        -location [microns [pin_center $entry]] -buffer_name clock_delay_$delay_count -net_name clock_delay_$delay_count
      lappend added [[[$entry getNet] getFirstOutput] getInst]
      incr delay_count
    }
    dict set applied $name [expr {$above + $count * $delay_step}]
  }
  if {[llength $added] == 0} break
  estimate_parasitics -placement
  set delays [lmap inst $added {expr {[get_property [sta_pin [$inst findITerm Y]] arrival_max_rise] - [get_property [sta_pin [$inst findITerm A]] arrival_max_rise]}}]
  set delay_step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}
puts "$delay_count delay buffers in the tree"

# LANE OUTPUT CLOCK
# The lane output row, valid and side registers select the splitter's compaction,
# whose beat valids enable the output queue's entry gates and steer the entries'
# inputs. Those gates are clocked about 170 ps ahead of their registers, and on the
# sixth pass the paths from lane 1's row register missed them by 32 ps at SS, after
# routing had taken some 45 ps from them. The twelve registers' own inputs had 300 ps
# to spare, and at FF every path they start had over 100 ps of hold but those to their
# own inputs and to the next scan flop. So they take a clock tapped about 100 ps ahead
# of their leaf. A buffer on the leaf's input net, as before, came out only 3 to 5 ps
# ahead.
set lane_advance 100.0
set tap_delay 20.0
set lane_pins {}
foreach cell [get_cells -hierarchical *] {
  if {[regexp {^g_datapath\[([0-9])\]\.u_lane/out_(row|valid|side)\$} [get_full_name $cell] -> lane]} {
    dict lappend lane_pins $lane [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
  }
}
dict for {lane pins} $lane_pins {
  set leaf_driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"]
  set leaf_buffer [get_cells -of_objects $leaf_driver]
  if {![string match BUF* [get_property $leaf_buffer ref_name]]} {
    error "lane $lane output registers hang on [get_full_name $leaf_buffer], not on a leaf buffer"
  }
  set register_arrival [get_property [lindex $pins 0] arrival_max_rise]

  # up the buffers above the leaf until the net is early enough
  set tap_net [get_nets -of_objects [get_pins -of_objects $leaf_buffer -filter "direction==input"]]
  while {1} {
    set driver [get_pins -of_objects $tap_net -filter "direction==output"]
    if {[llength $driver] != 1} break
    if {$register_arrival - [get_property $driver arrival_max_rise] >= $lane_advance + $tap_delay} break
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} break
    set tap_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  }

  set x 0
  set y 0
  foreach pin $pins {
    disconnect_pin [get_nets -of_objects $pin] $pin
    connect_pin $tap_net $pin
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] pin_x pin_y
    set x [expr {$x + $pin_x / double([llength $pins]) / [$block getDbUnitsPerMicron]}]
    set y [expr {$y + $pin_y / double([llength $pins]) / [$block getDbUnitsPerMicron]}]
  }
  # the moved pins leave the estimate stale, which insert_buffer refuses
  estimate_parasitics -placement
  insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location [list $x $y] \
    -buffer_name lane${lane}_output_clock -net_name lane${lane}_output_clk
  estimate_parasitics -placement
  puts [format "lane %d output registers on lane%d_output_clock from %s, %.1f ps ahead of their leaf" \
    $lane $lane [get_full_name $tap_net] [expr {$register_arrival - [get_property [lindex $pins 0] arrival_max_rise]}]]
}

# CONSTRAINTS WITH THE TREE
# The port budgets now count from the registers' mean arrival at each corner.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
report_cts -out_file $build_dir/reports/4_cts_tree.txt
report_stage_timing $build_dir/reports/4_cts_before_repair.txt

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
