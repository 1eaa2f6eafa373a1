# Sourced by the global placement stage once the cells have places.
# Chain 0 holds the cfg_clk registers alone and chains 1 to 15 share the core_clk
# registers, so that no chain changes clock. The registers of one clock gate share a
# subtree of the clock tree, and two subtrees can arrive 100 ps apart, so every hop
# between them needs hold buffers: 9,570 of them after the tree of d2a8bba, most on
# the output queue entries' scan inputs, with chains cut by location alone. The core
# registers are therefore ordered by clock net, the nets from west to east by the
# mean place of their registers and each net's registers in a loop of their own, and
# the order is cut into 15 chains of equal count.

set block [ord::get_db_block]

proc domain_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc flop_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc flop_y {inst} {
  return [lindex [$inst getLocation] 1]
}

proc by_x {a b} {
  return [expr {[flop_x $a] - [flop_x $b]}]
}

proc by_y {a b} {
  return [expr {[flop_y $a] - [flop_y $b]}]
}

proc clock_net {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc clock_order {flops} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [clock_net $flop] $flop
  }
  set ranked {}
  dict for {net members} $groups {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [flop_x $flop]}]
    }
    lappend ranked [list [expr {$sum / [llength $members]}] $net]
  }
  set order {}
  foreach entry [lsort -real -index 0 $ranked] {
    lappend order {*}[loop_order [dict get $groups [lindex $entry 1]]]
  }
  puts "[dict size $groups] core_clk clock nets in the chain order"
  return $order
}

proc loop_order {flops} {
  set flops [lsort -command by_x $flops]
  set half [expr {[llength $flops] / 2}]
  set up [lsort -command by_y [lrange $flops 0 [expr {$half - 1}]]]
  set down [lsort -decreasing -command by_y [lrange $flops $half end]]
  return [concat $up $down]
}

# A chain must not end on a synchronizer's first stage, nor on a flop whose output is
# already a port, so such a flop trades places with the one before it.
proc bad_end {inst} {
  if {[regexp {sync\.stage1} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm QN] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

proc fix_end {flops} {
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index > 0 && [bad_end [lindex $flops $last]]} {incr index -1} {
    set flops [lreplace $flops $index $index [lindex $flops $last]]
    set flops [lreplace $flops $last $last [lindex $flops $index]]
  }
  return $flops
}

proc connect_chain {index flops} {
  set previous [[$::block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $::block "scan_chain_${index}_[$flop getId]"]
      $output connect $previous
    }
  }

  # The RTL ties the scan outputs low; the last flop drives the port instead, and the
  # tie cell goes once no port is left on its net.
  set scan_out [$::block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {[llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
}

set cfg_flops [domain_flops cfg_clk]
set core_flops [domain_flops core_clk]
set all_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr all_flops
  }
}
if {[llength $cfg_flops] + [llength $core_flops] != $all_flops} {
  error "scan flops: [llength $cfg_flops] on cfg_clk and [llength $core_flops] on core_clk, of $all_flops"
}

set chains($cfg_chain) [fix_end [loop_order $cfg_flops]]
set core_chains [expr {$chain_count - 1}]
set core_flops [clock_order $core_flops]
set start 0
set index 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain == $cfg_chain} continue
  set end [expr {([llength $core_flops] * ($index + 1)) / $core_chains}]
  set chains($chain) [fix_end [lrange $core_flops $start [expr {$end - 1}]]]
  set start $end
  incr index
}

set report [open $build_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  connect_chain $chain $chains($chain)
  set clock [expr {$chain == $cfg_chain ? "cfg_clk" : "core_clk"}]
  set hops 0
  for {set position 1} {$position < [llength $chains($chain)]} {incr position} {
    if {[clock_net [lindex $chains($chain) $position]] ne [clock_net [lindex $chains($chain) [expr {$position - 1}]]]} {
      incr hops
    }
  }
  puts $report "chain $chain $clock [llength $chains($chain)] flops, $hops changes of clock net, [[lindex $chains($chain) 0] getName] to [[lindex $chains($chain) end] getName]"
}
close $report
puts [exec cat $build_dir/reports/scan_chains.txt]
