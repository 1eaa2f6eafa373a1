proc eco_sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc eco_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Each net below core_clk, top down, with the input pin of the cell that drives it,
# its register and macro clock pins, and the input pins of the clock cells it drives.
proc eco_clock_tree {} {
  set tree {}
  set pending [list [[[ord::get_db_block] findBTerm core_clk] getNet] NULL]
  while {[llength $pending]} {
    set pending [lassign $pending net entry]
    set sinks {}
    set cells {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|CKINV|INV)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
        set out [eco_output_net $inst]
        if {$out eq "NULL"} continue
        lappend cells $iterm
        lappend pending $out $iterm
      } elseif {[[$inst getMaster] isBlock] || ($pin eq "CLK" && [regexp {^(SDF|DFF)} $master])} {
        lappend sinks $iterm
      }
    }
    dict set tree [$net getName] [list $net $entry $sinks $cells]
  }
  return $tree
}

proc eco_flavour {master direction} {
  if {$direction > 0} {
    set other [string map {_75t_R _75t_L _75t_L _75t_SL} $master]
  } else {
    set other [string map {_75t_SL _75t_L _75t_L _75t_R} $master]
  }
  if {$other eq $master || [get_lib_cells -quiet */$other] eq ""} {
    return ""
  }
  return $other
}

# CLOCK BALANCE
# The tree is balanced on the timer's placement estimates, and routing then moved
# whole subtrees: on the fourth pass the gated selector and far-point subtrees came
# 50 ps later and the skid subtree 45 ps earlier, which took the register skew from
# 28 to 104 ps. The L, R and SL flavours of a clock buffer or gate share one layout,
# so swapping them balances the routed tree without a wire.
#
# Each round finds, top down, the highest clock cell whose registers all arrive on
# one side of the mean, and by more than the tolerance on average, and gives it the
# next faster or slower flavour. Lower cells take what the higher ones left. The
# swapped cells' nets fall back to estimates, so the caller's command reads the
# extracted parasitics again after each round.
proc balance_clock_flavours {tolerance rounds reload} {
  set block [ord::get_db_block]
  set root [[[$block findBTerm core_clk] getNet] getName]
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set tree [eco_clock_tree]

    # register clock pins below each net
    set below {}
    foreach name [lreverse [dict keys $tree]] {
      lassign [dict get $tree $name] net entry sinks cells
      set pins {}
      foreach iterm $sinks {
        if {![[[$iterm getInst] getMaster] isBlock]} {
          lappend pins $iterm
        }
      }
      foreach cell $cells {
        lappend pins {*}[dict get $below [[eco_output_net [$cell getInst]] getName]]
      }
      dict set below $name $pins
    }

    set arrivals {}
    foreach iterm [dict get $below $root] {
      dict set arrivals $iterm [get_property [eco_sta_pin $iterm] arrival_max_rise]
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

    set settled {}
    set count 0
    dict for {name node} $tree {
      lassign $node net entry sinks cells
      if {$entry eq "NULL"} continue
      if {[dict exists $settled [[$entry getNet] getName]]} {
        dict set settled $name 1
        continue
      }
      set offsets [lmap iterm [dict get $below $name] {expr {[dict get $arrivals $iterm] - $mean}}]
      if {[llength $offsets] == 0} continue
      set average [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
      set direction 0
      if {$average > $tolerance && [tcl::mathfunc::min {*}$offsets] > 0} {
        set direction 1
      } elseif {$average < -$tolerance && [tcl::mathfunc::max {*}$offsets] < 0} {
        set direction -1
      }
      if {$direction == 0} continue
      set other [eco_flavour [[[$entry getInst] getMaster] getName] $direction]
      if {$other eq ""} continue
      replace_cell [get_cells -of_objects [eco_sta_pin $entry]] $other
      dict set settled $name 1
      incr count
    }
    puts [format "ECO: clock round %d, registers %.1f to %.1f ps, mean %.1f ps, %d clock cells swapped" $round \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean $count]
    incr swaps $count
    if {$count == 0} break
    eval $reload
  }
  return $swaps
}

# USEFUL SKEW
# A setup miss whose cells are already the fastest flavour is given time at its
# capture register: the leaf buffer that clocks it, or a delay buffer that feeds
# only that leaf, takes a slower flavour. That is done only where every register
# on the leaf keeps the hold reserve at its inputs and the setup reserve on the
# paths that it launches, since the later edge moves both.
proc eco_leaf_cells {register_cell} {
  set clock_pin [get_pins -of_objects $register_cell -filter "lib_pin_name==CLK"]
  set cells {}
  set net [get_nets -of_objects $clock_pin]
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} break
    lappend cells $cell
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
    # above a buffer whose input net drives other cells, a swap reaches other leaves
    if {[llength [get_pins -of_objects $net -filter "direction==input"]] > 1} break
  }
  return $cells
}

# The port budgets count from the register that the SDC chose nearest the mean
# arrival, so a leaf that clocks it is left alone, since a swap there would move
# every port path by the swap's delay.
proc eco_leaf_reserves {cell hold_reserve setup_reserve {later 1}} {
  set references {}
  foreach {key pin} [array get ::clock_arrival::chosen] {
    lappend references [get_full_name $pin]
  }
  set leaf [get_nets -of_objects [get_pins -of_objects [lindex $cell 0] -filter "direction==output"]]
  foreach clock_pin [get_pins -of_objects $leaf -filter "direction==input"] {
    if {[get_full_name $clock_pin] in $references} {
      return 0
    }
    set register [get_cells -of_objects $clock_pin]
    if {![regexp {^(SDF|DFF)} [get_property $register ref_name]]} {
      # the tree builder's dummy loads drive nothing
      set loads {}
      foreach net [get_nets -quiet -of_objects [get_pins -of_objects $register -filter "direction==output"]] {
        lappend loads {*}[get_pins -quiet -of_objects $net -filter "direction==input"]
      }
      if {[llength $loads] == 0} continue
      return 0
    }
    # a later edge costs hold at the inputs and setup on the launched paths, an
    # earlier one the reverse
    set input_check [expr {$later ? {slack_min} : {slack_max}}]
    set input_reserve [expr {$later ? $hold_reserve : $setup_reserve}]
    set output_check [expr {$later ? {slack_max} : {slack_min}}]
    set output_reserve [expr {$later ? $setup_reserve : $hold_reserve}]
    foreach pin [get_pins -of_objects $register -filter "direction==input"] {
      if {[get_property $pin lib_pin_name] ni {D SI}} continue
      set slack [get_property $pin $input_check]
      if {$slack ne "INF" && $slack < $input_reserve} {
        return 0
      }
    }
    foreach pin [get_pins -of_objects $register -filter "direction==output"] {
      set slack [get_property $pin $output_check]
      if {$slack ne "INF" && $slack < $output_reserve} {
        return 0
      }
    }
  }
  return 1
}

proc skew_setup_endpoints {hold_reserve setup_reserve rounds reload} {
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    tee -quiet -variable report {report_checks -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end}
    set leaves {}
    foreach line [split $report \n] {
      if {![regexp {^(\S+)/D\s} $line -> name]} continue
      set register [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
      if {$register eq ""} continue
      set cells [eco_leaf_cells $register]
      if {[llength $cells] == 0} continue
      dict set leaves [get_full_name [lindex $cells 0]] $cells
    }
    set count 0
    dict for {leaf cells} $leaves {
      if {![eco_leaf_reserves [lindex $cells 0] $hold_reserve $setup_reserve]} continue
      foreach cell $cells {
        set other [eco_flavour [get_property $cell ref_name] -1]
        if {$other eq ""} continue
        replace_cell $cell $other
        incr count
        break
      }
    }
    puts "ECO: skew round $round, [dict size $leaves] leaves behind setup misses, $count clock cells slowed"
    incr swaps $count
    if {$count == 0} break
    eval $reload
  }
  return $swaps
}

# A hold miss whose data cells are already the slowest flavour is given time at its
# launch register instead: its leaf takes a slower flavour where every register on
# the leaf keeps the same reserves as above.
proc skew_hold_startpoints {hold_reserve setup_reserve rounds reload} {
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    tee -quiet -variable report {report_checks -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format short}
    set leaves {}
    foreach line [split $report \n] {
      if {![regexp {^Startpoint: (\S+)} $line -> name]} continue
      set register [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
      if {$register eq "" || ![regexp {^(SDF|DFF)} [get_property $register ref_name]]} continue
      set cells [eco_leaf_cells $register]
      if {[llength $cells] == 0} continue
      dict set leaves [get_full_name [lindex $cells 0]] $cells
    }
    set count 0
    dict for {leaf cells} $leaves {
      if {![eco_leaf_reserves [lindex $cells 0] $hold_reserve $setup_reserve]} continue
      foreach cell $cells {
        set other [eco_flavour [get_property $cell ref_name] -1]
        if {$other eq ""} continue
        replace_cell $cell $other
        incr count
        break
      }
    }
    puts "ECO: hold skew round $round, [dict size $leaves] leaves launching hold misses, $count clock cells slowed"
    incr swaps $count
    if {$count == 0} break
    eval $reload
  }
  return $swaps
}

# A hold miss from a port, or one whose launch leaf has no reserve, is given time at
# its capture register: its leaf, or a delay buffer that feeds only that leaf, takes
# a faster flavour. On the eighth pass that reached scan_in[8] to lane 1's first
# distance register, whose clock runs through nine single-sink delay buffers.
proc skew_hold_endpoints {hold_reserve setup_reserve rounds reload} {
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    tee -quiet -variable report {report_checks -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end}
    set leaves {}
    foreach line [split $report \n] {
      if {![regexp {^(\S+)/(D|SI)\s} $line -> name]} continue
      set register [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
      if {$register eq "" || ![regexp {^(SDF|DFF)} [get_property $register ref_name]]} continue
      set cells [eco_leaf_cells $register]
      if {[llength $cells] == 0} continue
      dict set leaves [get_full_name [lindex $cells 0]] $cells
    }
    set count 0
    dict for {leaf cells} $leaves {
      if {![eco_leaf_reserves [lindex $cells 0] $hold_reserve $setup_reserve 0]} continue
      foreach cell $cells {
        set other [eco_flavour [get_property $cell ref_name] 1]
        if {$other eq ""} continue
        replace_cell $cell $other
        incr count
        break
      }
    }
    puts "ECO: capture skew round $round, [dict size $leaves] leaves behind hold misses, $count clock cells sped up"
    incr swaps $count
    if {$count == 0} break
    eval $reload
  }
  return $swaps
}
