source flow/settings.tcl
source flow/corners.tcl

# Clock insertion delay and skew at the slow corner, and the core's utilization, on a
# routed database with its extracted parasitics.
set odb $::env(CLOCKS_ODB)
set spef $::env(CLOCKS_SPEF)
set summary $::env(CLOCKS_SUMMARY)

read_corner_libraries {slow}
read_db $odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
read_spef $spef

set failures 0
set out [open $summary w]
proc emit {line} {
  puts $line
  puts $::out $line
}

# CLOCK SINKS
# Every register's and macro's clock pin must have a propagated arrival, else the
# figures below would leave it out.
foreach clock {core_clk cfg_clk} {
  set register_arrivals {}
  set macro_arrivals {}
  set unclocked {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} continue
    if {[string match DFF* $master] || [string match SDF* $master]} {
      set kind register
    } elseif {[string match fakeram* $master]} {
      set kind macro
    } else {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      if {$clock eq "core_clk"} {
        lappend unclocked [get_full_name $pin]
      }
      continue
    }
    if {[get_name [lindex $clocks 0]] ne $clock} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival < -1e6 || $arrival > 1e6} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend ${kind}_arrivals $arrival
  }
  if {[llength $unclocked]} {
    emit "FAIL [llength $unclocked] clock pins without a clock arrival, first [lindex $unclocked 0]"
    incr failures
  }
  if {[llength $register_arrivals] == 0} {
    emit "FAIL $clock: no register clock pin found"
    incr failures
    continue
  }
  foreach kind {register macro} {
    set arrivals [set ${kind}_arrivals]
    if {[llength $arrivals] == 0} continue
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    emit [format "CLOCK %s %ss %d insertion min %.1f mean %.1f max %.1f ps skew %.1f ps" \
      $clock $kind [llength $arrivals] $low $mean $high [expr {$high - $low}]]
  }
}

# UTILIZATION
# Cells and macros over the core area, fillers and taps left out.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match TAPCELL* $name]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set die [$block getDieArea]
emit [format "AREA die %.1f x %.1f um core %.1f x %.1f um, %d cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}] \
  [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}] \
  $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

close $out
if {$failures} {
  puts "CLOCKS FAIL: $failures"
  exit 1
}
puts "CLOCKS PASS"
