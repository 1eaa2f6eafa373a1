source flow/settings.tcl
source flow/corners.tcl
set reports $build_dir/reports

# ROUNDS
# The first round reads the final stage and may add cells, the route stage then
# routes the block again, and the second round swaps on the new wires alone.
set input 6_final
set output 7_eco
if {[info exists ::env(ECO_INPUT)]} {
  set input $::env(ECO_INPUT)
  set output $::env(ECO_OUTPUT)
}
set last_round [expr {!([info exists ::env(ECO_BUFFERS)] && $::env(ECO_BUFFERS))}]
load_routed_stage $build_dir/$input.odb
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
set spef $build_dir/$input.spef
reload_parasitics
report_stage_timing $reports/${output}_before.txt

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
# instead. A share below 1 lists the pins above that share of their limit. scan_en
# is released so that the SE pins, which shift mode times, are counted.
proc electrical_violators {checks {share 1.0}} {
  unset_case_analysis [get_ports scan_en]
  set pins {}
  foreach corner {slow fast} {
    tee -quiet -variable report "report_check_types $checks -max_count 2000 -corner $corner"
    set read 0
    foreach line [split $report \n] {
      if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\((MET|VIOLATED)\)} $line -> pin limit value]} continue
      incr read
      if {$value > $share * $limit} {
        dict set pins $pin 1
      }
    }
    if {$read == 0} {
      error "ECO: no pin read from report_check_types $checks at the $corner corner"
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  return [join [lmap pin [dict keys $pins] {list $pin VIOLATED}] \n]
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
proc upsize_slew_drivers {{share 1.0}} {
  for {set round 1} {$round <= 3} {incr round} {
    set drivers {}
    set report [electrical_violators {-max_slew -max_capacitance} $share]
    foreach line [split $report \n] {
      if {![string match *VIOLATED* $line]} continue
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
      if {$pin eq ""} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        # below the limit a driver is only sped where its hold paths keep 10 ps
        set slack [get_property $driver slack_min]
        if {$share < 1.0 && $slack ne "INF" && $slack < 10.0} continue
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
# Registers are swapped in the last round only, once the wires are final. On the
# fifteenth pass the launch register of the last miss (u_bucket_manager/en_live_q)
# took it from -5.3 to +7.3 ps in SL, with 35 ps of hold left at its output.
proc speed_setup_paths {hold_reserve} {
  for {set round 1} {$round <= 8} {incr round} {
    tee -quiet -variable report {report_checks -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -digits 4}
    set cells {}
    foreach line [split $report \n] {
      if {![regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+)/(\S+)\s+\((\S+)\)$} $line -> name output master]} continue
      if {([string match SDF* $master] && !$::last_round) || [string match ICG* $master] || [faster_master $master] eq ""} continue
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

# The capture register of a hold miss takes its slower flavour where that raises
# the endpoint's slack: at FF the SDFHx1 in R needs 3.3 ps less hold time on SI than
# in L. Each swap is judged after the extraction is read again, since a swapped
# cell's nets fall back to estimates, and it is undone unless the slack rose and
# every pin of the register keeps the setup reserve.
proc slow_hold_captures {setup_reserve hold_target} {
  tee -quiet -variable report [list report_checks -path_delay min -slack_max $hold_target -group_path_count 1000 -endpoint_path_count 1 -format end]
  set swapped {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)/(\S+) \((\S+)\)\s+\S+\s+\S+\s+(\S+) \((VIOLATED|MET)\)$} $line -> name input master slack]} continue
    set slower [slower_master $master]
    if {$slower eq "" || ![string match SDF* $master]} continue
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {$cell eq "" || [dict exists $swapped $name]} continue
    replace_cell $cell $slower
    dict set swapped $name [list $cell $master $input $slack]
  }
  if {[dict size $swapped] == 0} {
    puts "ECO: no capture register of a hold path to a slower flavour"
    return
  }
  reload_parasitics
  set undone 0
  dict for {name swap} $swapped {
    lassign $swap cell master input before
    set after [get_property [get_pins -of_objects $cell -filter "lib_pin_name==$input"] slack_min]
    set setup INF
    foreach pin [get_pins -of_objects $cell] {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && ($setup eq "INF" || $slack < $setup)} {
        set setup $slack
      }
    }
    if {$after <= $before || ($setup ne "INF" && $setup < $setup_reserve)} {
      replace_cell $cell $master
      incr undone
    }
  }
  puts "ECO: [expr {[dict size $swapped] - $undone}] capture registers of hold paths to a slower flavour, $undone swaps undone"
  if {$undone} {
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

# PORT HOLD
# The port budgets count from the register nearest the mean clock arrival, which
# sign-off picks at each corner alone and this session for both corners at once.
# Sign-off then read hold from the point and scan ports 7 to 10 ps worse, so hold is
# repaired with the SDC's minimum input delays 10 ps early, and the SDC's own lines
# are set again after it. On the twelfth pass the swaps of the last round, which
# had the SDC's delays, left three pt_in skid inputs at -1.5 ps in sign-off.
set file [open $func_sdc]
set port_lines [lsearch -all -inline -regexp [split [read $file] \n] {^set_input_delay .* -min 0 \[get_ports .*\]$}]
close $file
if {[llength $port_lines] == 0} {
  error "ECO: no minimum input delay of 0 in $func_sdc"
}

proc early_port_inputs {} {
  foreach line $::port_lines {
    regexp {^(.* -min) 0 (\[get_ports .*\])$} $line -> head ports
    uplevel #0 "$head -10 $ports"
  }
}

proc sdc_port_inputs {} {
  foreach line $::port_lines {
    uplevel #0 $line
  }
}

# CLOCK BALANCE
source flow/eco_clock.tcl
set clock_swaps [balance_clock_flavours 10.0 8 reload_parasitics]
puts "ECO: $clock_swaps clock cells swapped to another threshold voltage"
report_stage_timing $reports/${output}_clock.txt

early_port_inputs
set repairing [expr {[violations] > 0}]
sdc_port_inputs
if {$repairing} {
  set masters_before [masters]
  # reserves and targets in ps, the SDC's unit
  speed_setup_paths 20
  skew_setup_endpoints 20 20 6 reload_parasitics
  # Sign-off's extraction put the skid registers' hold 6 ps below this stage's on
  # the fourth pass, so hold paths are slowed to 8 ps where setup allows.
  early_port_inputs
  slow_hold_paths 40 8
  slow_hold_captures 40 8
  skew_hold_startpoints 20 20 4 reload_parasitics
  # One faster clock cell moves the capture edge by about 3 ps at FF, so the paths
  # that the leaf launches need only 10 ps of hold to spare.
  skew_hold_endpoints 10 20 4 reload_parasitics
  sdc_port_inputs
  speed_slew_drivers 3
  set swapped 0
  dict for {name master} [masters] {
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne $master} {
      incr swapped
    }
  }
  puts "ECO: $swapped cells swapped to another threshold voltage"
  report_stage_timing $reports/${output}_vt_swaps.txt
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
proc split_slew_loads {{share 1.0}} {
  set report [electrical_violators -max_slew $share]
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
# A driver with no larger drive is taken from largest_share of its limit on.
proc split_capacitance_loads {setup_reserve {share 1.0} {largest_share 1.0}} {
  set above_share [split [electrical_violators -max_capacitance $share] \n]
  foreach line [split [electrical_violators -max_capacitance [expr {min($share, $largest_share)}]] \n] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
    if {$pin eq "" || [get_property $pin direction] ne "output"} continue
    if {[lsearch -exact $above_share $line] < 0 && [larger_master [get_property [get_cells -of_objects $pin] ref_name]] ne ""} continue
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

# A scan enable net with more SE pins than the limit keeps its other loads, and its
# SE pins go in groups to a BUFx8 each at the group's centroid. The groups halve
# the pins' bounding box along its longer side until each holds the limit or fewer.
# The route of the whole block gave 22 of the 87 SE pins on one BUFx24 a slew of
# 0.335 ns at FF that the final stage's wires had at 0.158 ns, so no margin on the
# final stage's slews would have found them.
proc scan_enable_groups {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_enable_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [scan_enable_groups [lrange $sorted $half end] $limit]]
}

proc split_scan_enable_nets {limit} {
  set nets 0
  set groups 0
  foreach net [$::block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "SE"} {
        lappend pins $iterm
      }
    }
    if {[llength $pins] <= $limit} continue
    incr nets
    foreach group [scan_enable_groups $pins $limit] {
      set x 0
      set y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] left bottom
        set x [expr {$x + $left}]
        set y [expr {$y + $bottom}]
      }
      set count [llength $group]
      add_buffer BUFx8_ASAP7_75t_SL $group [expr {$x / $count}] [expr {$y / $count}]
      incr groups
    }
  }
  puts "ECO: $nets scan enable nets over $limit SE pins split into $groups groups"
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

# ECO_BUFFERS=1 (the first round) adds the buffers and leaves their nets to the
# route stage. Without it the swaps alone are written.
set buffering [expr {[info exists ::env(ECO_BUFFERS)] && $::env(ECO_BUFFERS)}]
if {$repairing && [violations] > 0 && !$buffering} {
  puts "ECO: [violations] kinds of violation left, which only buffers repair"
} elseif {$repairing && [violations] > 0} {
  puts "ECO: [violations] kinds of violation left for buffers and sizing"
  # The fillers make room for the new cells, and the route stage places them again.
  remove_fillers
  set cells_before [llength [$block getInsts]]
  set masters_before [masters]
  set eco_cells 0
  # The route of the whole block that follows moves wires, and on the ninth pass it
  # took an AOI21x1's wire from 22.2 to 25.1 fF against its 23.04 fF limit. The
  # first round therefore repairs every pin above 85% of its limit, and splits the
  # large scan enable nets, whose wires the route changed most.
  # On the tenth and eleventh passes that route still took an AOI21x1 of the
  # selector (u_selector/_08768_, under 85% here) over its limit, and its one buffer
  # cost a second route of the block. A driver that has no larger drive therefore
  # gets its buffer from 70% of its limit.
  upsize_slew_drivers 0.85
  split_slew_loads 0.85
  split_capacitance_loads 5 0.85 0.70
  split_scan_enable_nets 32

  early_port_inputs
  buffer_hold_endpoints 5.0 5.0
  sdc_port_inputs
  puts "ECO: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
  place_changed_cells $masters_before
  global_connect
} elseif {!$repairing} {
  puts "ECO: no setup, hold, slew or capacitance violation; the routed design is written as it is"
}

# The route stage routes the block again only where cells were added or moved.
if {$buffering} {
  set file [open $build_dir/${output}_moved.txt w]
  if {[info exists moved_cells]} {
    puts -nonewline $file [join $moved_cells \n]
  }
  close $file
  save_stage $output
  exit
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

set_cut_resistance
define_process_corner -ext_model_index 0 X
extract $output
