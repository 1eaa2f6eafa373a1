read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set out_dir $::env(SCAN_OUT)
set chain_count 16
set problems {}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# CLOCK ROOTS
# The clock pin is followed back through buffers, inverters and clock gates to a port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    set port [input_port_of $net]
    if {$port ne ""} {
      return $port
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "undriven"
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[regexp {^ICG} $name]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } else {
      return "logic:$name"
    }
  }
  return "unresolved"
}

# CHAINS
# Each chain is walked back from its scan_out port. Every scan flop inverts (only QN), and
# so does an inverter; buffers pass the value.
set on_chain [dict create]
set report [open $out_dir/chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "scan_out\[$chain\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set length 0
  set inverts 0
  set roots {}
  set start ""
  set first ""
  set last ""
  for {set step 0} {$step < 100000} {incr step} {
    set start [input_port_of $net]
    if {$start ne ""} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      lappend problems "chain $chain: net [$net getName] has no driver"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set inverts [expr {!$inverts}]
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^SDF} $master] && [$driver getMTerm] ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
      if {[dict exists $on_chain [$inst getName]]} {
        lappend problems "chain $chain: [$inst getName] is already on chain [dict get $on_chain [$inst getName]]"
        break
      }
      dict set on_chain [$inst getName] $chain
      incr length
      set inverts [expr {!$inverts}]
      if {$last eq ""} {
        set last [$inst getName]
      }
      set first [$inst getName]
      set root [clock_root [$inst findITerm CLK]]
      if {$root ni $roots} {
        lappend roots $root
      }
      set net [[$inst findITerm SI] getNet]
    } else {
      lappend problems "chain $chain: passes through [$inst getName] ($master)"
      break
    }
    if {$net eq "NULL"} {
      lappend problems "chain $chain: open scan input after $length flops"
      break
    }
  }
  if {$start ne "scan_in\[$chain\]"} {
    lappend problems "chain $chain: starts at '$start', not at scan_in\[$chain\]"
  }
  if {[llength $roots] != 1} {
    lappend problems "chain $chain: flops on clocks $roots"
  }
  puts $report "$chain $length $inverts [lindex $roots 0] $first $last"
}
close $report

# EVERY FLOP ON A CHAIN
set flops 0
set missing {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|DHL|DLL)} $master]} continue
  incr flops
  if {![dict exists $on_chain [$inst getName]]} {
    lappend missing "[$inst getName] ($master)"
  }
}
if {[llength $missing]} {
  lappend problems "[llength $missing] of $flops flops on no chain, first: [lrange $missing 0 4]"
}
puts "flops $flops, on chains [dict size $on_chain]"

foreach problem $problems {
  puts "CHAIN PROBLEM: $problem"
}
if {[llength $problems]} {
  exit 1
}
