source flow/settings.tcl

# Holds the floorplan and the stitched, placed design to the floorplan and scan plan.
# Every rule is checked and each miss printed before the script fails.
set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$build_dir/2_floorplan.odb"}]
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$build_dir/3_global.odb"}]
set failures {}

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $message
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc clean_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# UTILIZATION AT THE FLOORPLAN
set floorplan_db [odb::read_db [odb::dbDatabase_create] $floorplan_odb]
set floorplan_block [[$floorplan_db getChip] getBlock]
set floorplan_dbu [$floorplan_block getDbUnitsPerMicron]
set core [$floorplan_block getCoreArea]
set core_width [expr {double([$core dx]) / $floorplan_dbu}]
set core_height [expr {double([$core dy]) / $floorplan_dbu}]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $floorplan_dbu / $floorplan_dbu}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
expect {abs($utilization - $target_utilization) <= 0.02} \
  [format "utilization at the floorplan is %.1f%%, not %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
expect {abs($core_height / $core_width - $aspect_ratio) <= 0.01} \
  [format "core is %.1f x %.1f um, not 4:3 wider than tall" $core_width $core_height]
expect {abs($core_width - $frozen_core_width) < 0.001 && abs($core_height - $frozen_core_height) < 0.001} \
  [format "core is %.3f x %.3f um, not the frozen %.3f x %.3f um" $core_width $core_height $frozen_core_width $frozen_core_height]
puts [format "floorplan: core %.1f x %.1f um, utilization %.1f%%" $core_width $core_height [expr {100 * $utilization}]]

# PLACED DESIGN
read_libraries
read_db $placed_odb
read_constraints $func_sdc
set block [ord::get_db_block]
set tech [$block getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set edge_tolerance 0.1

# MACROS
# Bank 0 shows its pins to the east (MY, or R180 in the north row), bank 1 to the west
# (R0, or MX in the north row); the north row is flipped so that the control pins face
# the band; every macro stands flush on the north or south core edge.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [clean_name $inst]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set north [expr {abs([um [$box yMax]] - $core_uy) <= $edge_tolerance}]
  set south [expr {abs([um [$box yMin]] - $core_ly) <= $edge_tolerance}]
  expect {$north || $south} "$name is not flush on the north or south core edge"
  if {[regexp {^g_lane\[([0-3])\]\.u_bank([01])/u_macro$} $name -> lane bank]} {
    set expected [expr {$bank == 0 ? ($north ? "R180" : "MY") : ($north ? "MX" : "R0")}]
    set bank_box($lane,$bank) $box
    set bank_north($lane) $north
  } elseif {[regexp {^u_table_(lo|hi)/u_macro$} $name -> half]} {
    set expected [expr {$half eq "lo" ? "R180" : "MX"}]
    expect {$north} "$name is not on the north edge"
    set table_box($half) $box
  } else {
    lappend failures "$name is a macro the plan does not know"
    continue
  }
  expect {$orient eq $expected} "$name has orientation $orient, the plan wants $expected"

  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend failures "$name has no halo"
  } else {
    foreach side {xMin yMin xMax yMax} {
      expect {[um [$halo $side]] >= $macro_halo - 1e-6} "$name has a halo under $macro_halo um"
    }
  }
}

# TILES, BAND AND TABLE
set two_rows [expr {$core_height - 2 * [um [$bank_box(0,0) getDY]] >= $min_band}]
set tiles_east 0.0
foreach lane {0 1 2 3} {
  expect {[um [$bank_box($lane,0) xMax]] < [um [$bank_box($lane,1) xMin]]} "lane $lane: bank 0 is not west of bank 1"
  expect {abs([$bank_box($lane,0) yMin] - [$bank_box($lane,1) yMin]) == 0} "lane $lane: its banks are not in one row"
  if {$two_rows} {
    expect {$bank_north($lane) == ($lane >= 2)} "lane $lane is in the wrong row"
  } else {
    expect {!$bank_north($lane)} "lane $lane is not in the single south row"
  }
  set tiles_east [expr {max($tiles_east, [um [$bank_box($lane,1) xMax]])}]
}
foreach lane {0 2} {
  expect {abs([um [$bank_box($lane,0) xMin]] - $core_lx - $west_strip) <= 0.1} "lane $lane does not start $west_strip um east of the west edge"
}
set table_gap [expr {[um [$table_box(hi) xMin]] - [um [$table_box(lo) xMax]]}]
expect {abs($table_gap - $table_channel) <= 0.1} [format "bucket table channel is %.2f um, not %.0f" $table_gap $table_channel]
expect {[um [$table_box(lo) xMin]] >= $tiles_east} "bucket table is not east of the lane tiles"

# LANES IN THEIR CHANNELS
# At least 80% of a lane's cells stand between its two banks.
foreach lane {0 1 2 3} {
  set lane_cells($lane) 0
  set lane_inside($lane) 0
}
foreach inst [$block getInsts] {
  if {![regexp {^g_datapath\[([0-3])\]\.u_lane/} [clean_name $inst] -> lane]} continue
  lassign [$inst getLocation] x y
  incr lane_cells($lane)
  if {$x >= [$bank_box($lane,0) xMax] && $x < [$bank_box($lane,1) xMin] &&
      $y >= [$bank_box($lane,0) yMin] && $y < [$bank_box($lane,0) yMax]} {
    incr lane_inside($lane)
  }
}
foreach lane {0 1 2 3} {
  set share [expr {$lane_cells($lane) ? double($lane_inside($lane)) / $lane_cells($lane) : 0.0}]
  expect {$share >= 0.8} [format "lane %d has %.0f%% of its cells in its channel" $lane [expr {100 * $share}]]
  puts [format "lane %d: %.0f%% of %d cells in its channel" $lane [expr {100 * $share}] $lane_cells($lane)]
}

# KEEP-OUTS
# A soft blockage covers the open end of each lane channel and of the table channel.
set channels {}
foreach lane {0 1 2 3} {
  lappend channels [list "lane $lane" [um [$bank_box($lane,0) xMax]] [um [$bank_box($lane,1) xMin]]]
}
lappend channels [list "bucket table" [um [$table_box(lo) xMax]] [um [$table_box(hi) xMin]]]
foreach channel $channels {
  lassign $channel label lx ux
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [um [$box xMin]] >= $lx && [um [$box xMax]] <= $ux} {
      set covered 1
    }
  }
  expect {$covered} "$label channel has no soft blockage at its mouth"
}

# ROWS AROUND MACROS
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set reach [expr {round(($macro_halo - 0.01) * [$block getDbUnitsPerMicron])}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - $reach && [$row_box xMin] < [$box xMax] + $reach &&
        [$row_box yMax] > [$box yMin] - $reach && [$row_box yMin] < [$box yMax] + $reach} {
      lappend failures "row [$row getName] reaches into the halo of [clean_name $inst]"
      break
    }
  }
}

# PIN SIDES
set die_lx [$die xMin]
set die_ly [$die yMin]
set die_ux [$die xMax]
set die_uy [$die yMax]
proc side_of {bterm} {
  set box [$bterm getBBox]
  set distances [list \
    [expr {[$box xMin] - $::die_lx}] west \
    [expr {$::die_ux - [$box xMax]}] east \
    [expr {[$box yMin] - $::die_ly}] south \
    [expr {$::die_uy - [$box yMax]}] north]
  set best [lsort -integer -stride 2 -index 0 $distances]
  return [lindex $best 1]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -regexp -- $name {
    {^pt_in_} { set wanted west }
    {^pt_out_} { set wanted east }
    {^(ldreq_|smp_|reg_|cfg_clk$|cfg_rst_n$)} { set wanted north }
    {^(scan_|core_clk$|core_rst_n$)} { set wanted south }
    default { set wanted unknown }
  }
  set side [side_of $bterm]
  expect {$side eq $wanted} "pin $name is on the $side edge, the plan wants $wanted"
}
foreach name {core_clk core_rst_n} {
  set x [um [[[$block findBTerm $name] getBBox] xCenter]]
  set die_width [um [expr {$die_ux - $die_lx}]]
  expect {$x > $die_width / 3 && $x < 2 * $die_width / 3} [format "%s at x = %.1f um is not near the centre of the south edge" $name $x]
}

# ROUTING LAYERS
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
expect {$top_routing_layer eq "M7"} "the flow routes signals up to $top_routing_layer, not M7"
expect {[$block getMaxRoutingLayer] == $top_level} "the database's top routing layer is level [$block getMaxRoutingLayer], not M7"
expect {[lindex [split $signal_layers -] 1] eq "M7" && [lindex [split $clock_layers -] 1] eq "M7"} "signal or clock layers reach past M7"
set m7 [$tech findLayer M7]
set blocked 0.0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  if {[$box yMin] > $die_ly || [$box yMax] < $die_uy} continue
  set blocked [expr {$blocked + [um [$box getDX]]}]
}
set share [expr {$blocked / [um [expr {$die_ux - $die_lx}]]}]
expect {abs($share - 1.0 / 3) <= 0.03} [format "M7 blockage stripes cover %.1f%% of the die width, not a third" [expr {100 * $share}]]

# SCAN CHAINS
# Each chain is followed from its scan_in port through SI and QN, across any buffers
# and inverters, to its scan_out port.
proc clock_of {inst} {
  return [expr {[dict exists $::flop_clock [$inst getName]] ? [dict get $::flop_clock [$inst getName]] : "none"}]
}
set flop_clock [dict create]
foreach clock {core_clk cfg_clk} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set flop_clock [$inst getName] $clock
    }
  }
}

proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chained [dict create]
set lengths {}
set chain_total 0
for {set chain 0} {$chain < 32} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} break
  incr chain_total
  set found [next_in_chain [$scan_in getNet]]
  set clocks {}
  set length 0
  set last NULL
  while {[llength $found] == 1 && [lindex $found 0 0] eq "flop"} {
    set flop [lindex $found 0 1]
    if {[dict exists $chained [$flop getName]]} {
      lappend failures "chain $chain runs into [clean_name $flop] a second time"
      break
    }
    dict set chained [$flop getName] $chain
    lappend clocks [clock_of $flop]
    incr length
    set last $flop
    set found [next_in_chain [[$flop findITerm QN] getNet]]
  }
  set ends_on_port [expr {[llength $found] == 1 && [lindex $found 0] eq [list port "scan_out\[$chain\]"]}]
  expect {$ends_on_port} "chain $chain does not end on scan_out\[$chain\]"
  expect {$length > 0} "chain $chain has no flops"
  set clocks [lsort -unique $clocks]
  set wanted [expr {$chain == $cfg_chain ? "cfg_clk" : "core_clk"}]
  expect {$clocks eq $wanted} "chain $chain is clocked by [join $clocks {, }], not $wanted alone"
  if {$last ne "NULL"} {
    expect {![regexp {sync\.stage1} [$last getName]]} "chain $chain ends on the synchronizer stage [clean_name $last]"
  }
  if {$chain != $cfg_chain} {
    lappend lengths $length
  }
  puts "chain $chain: $length flops on $clocks"
}
expect {$chain_total == $chain_count} "$chain_total scan chains, not $chain_count"
dict for {name clock} $flop_clock {
  expect {[dict exists $chained $name]} "[string map {\\ ""} $name] ($clock) is on no chain"
}
set lengths [lsort -integer $lengths]
expect {[lindex $lengths end] - [lindex $lengths 0] <= 1} "core chains are not balanced: [lindex $lengths 0] to [lindex $lengths end] flops"

# SPARE CELLS
# Each unit holds its planned number of spare groups, each group the full mix within
# a 20 um box, with its gate inputs on the group's tie-low net and its gates and
# ties held against the resizer. The 16 version ties stand within 10 um of the gate
# that their bit drives.
set spare_plan {
  reg_port 2 job_control 2 bucket_manager 12 load_unit 8 store_unit 10 selector 7 splitter 11
  lane_0 5 lane_1 5 lane_2 5 lane_3 5
}
set spare_mix {
  SDFHx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1 INVx1_ASAP7_75t_R 2 BUFx4_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R 1 TIELOx1_ASAP7_75t_R 1
}
set spare_groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_([0-9]+)_(flop|nand|nor|aoi|oai|inv|buf|tie_high|tie_low)(_[0-9]+)?$} [$inst getName] -> unit index kind]} continue
  dict lappend spare_groups ${unit}_$index $inst
}
dict for {unit count} $spare_plan {
  for {set index 0} {$index < $count} {incr index} {
    expect {[dict exists $spare_groups ${unit}_$index]} "spare group spare_${unit}_$index is missing"
  }
  expect {![dict exists $spare_groups ${unit}_$count]} "unit $unit has more than $count spare groups"
}
dict for {group cells} $spare_groups {
  set masters {}
  set xs {}
  set ys {}
  foreach inst $cells {
    dict incr masters [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    lappend xs [um $x]
    lappend ys [um $y]
    set low_net "spare_${group}_low"
    if {![[$inst getMaster] isSequential]} {
      expect {[$inst isDoNotTouch]} "spare cell [$inst getName] is not held against the resizer"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
        set net [$iterm getNet]
        expect {$net ne "NULL" && [$net getName] eq $low_net} "spare pin [$inst getName]/[[$iterm getMTerm] getName] is not on $low_net"
      }
    }
  }
  foreach {master count} $spare_mix {
    set found [expr {[dict exists $masters $master] ? [dict get $masters $master] : 0}]
    expect {$found == $count} "spare group spare_$group has $found $master, not $count"
  }
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  expect {$spread <= 20.0} [format "spare group spare_%s spreads over %.1f um" $group $spread]
}
set version_ties 0
foreach inst [$block getInsts] {
  if {![regexp {u_version[./]g_bit\[([0-7])\]\.u_(high|low)$} [clean_name $inst] -> bit side]} continue
  incr version_ties
  expect {[$inst isDoNotTouch]} "version tie [clean_name $inst] is not held against the resizer"
  set tie($bit,$side) $inst
}
expect {$version_ties == 16} "$version_ties version tie cells, not 16"
for {set bit 0} {$bit < 8} {incr bit} {
  if {![info exists tie($bit,high)] || ![info exists tie($bit,low)]} continue
  set gate ""
  foreach side {high low} {
    foreach iterm [$tie($bit,$side) getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] ne $tie($bit,$side)} {
          set gate [$load getInst]
        }
      }
    }
  }
  expect {$gate ne ""} "version bit $bit drives no gate"
  if {$gate eq ""} continue
  lassign [$gate getLocation] gate_x gate_y
  foreach side {high low} {
    lassign [$tie($bit,$side) getLocation] x y
    set distance [expr {abs([um $x] - [um $gate_x]) + abs([um $y] - [um $gate_y])}]
    expect {$distance <= 10.0} [format "version tie %s is %.1f um from its gate" [clean_name $tie($bit,$side)] $distance]
  }
}
puts "spare cells: [dict size $spare_groups] groups, $version_ties version ties"

# VERDICT
if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL: $failure"
  }
  error "[llength $failures] floorplan and scan plan failures"
}
puts "floorplan and scan plan checks passed"
