source flow/settings.tcl
source flow/corners.tcl
source flow/eco_route.tcl
set reports $build_dir/reports

load_routed_stage $build_dir/7_eco_route.odb
set block [ord::get_db_block]
set spef $build_dir/7_eco_route.spef
foreach corner {slow fast} {
  read_spef -reduce -corner $corner $spef
}

# MISSES ON THE NEW WIRES
# The route of the whole block gives every net new wires, and on the ninth pass it
# put 22 SE pins of one BUFx24's 87 over the slew limit at FF and one AOI21x1 over
# its capacitance limit, where the final stage's wires had them under. Misses like
# these are repaired here on the extracted wires, with one buffer a net. Each
# corner is read alone, and scan_en is released so that the SE pins, which shift
# mode times, are counted.
proc violators {check {share 1.0}} {
  unset_case_analysis [get_ports scan_en]
  set pins {}
  foreach corner {slow fast} {
    tee -quiet -variable report "report_check_types $check -max_count 2000 -corner $corner"
    set read 0
    foreach line [split $report \n] {
      if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\((MET|VIOLATED)\)} $line -> name limit value]} continue
      incr read
      if {$value <= $share * $limit} continue
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin eq ""} {
        error "ECO electrical: pin $name of the $check report not found"
      }
      dict set pins [get_full_name $pin] $pin
    }
    if {$read == 0} {
      error "ECO electrical: no pin read from report_check_types $check at the $corner corner"
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  return [dict values $pins]
}

proc add_buffer {master loads x y} {
  set name eco_electrical_$::buffers
  incr ::buffers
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
  lappend ::changed_nets $input $output
  lappend ::new_cells $name
}

set buffers 0
set changed_nets {}
set new_cells {}
set slew_pins [violators -max_slew]
set capacitance_pins [violators -max_capacitance]
puts "ECO electrical: [llength $slew_pins] pins over the slew limit, [llength $capacitance_pins] over the capacitance limit"

# Any miss costs a route of the whole block, which moves every wire again. On the
# twelfth pass that route took a selector gate from under its limit to 24.04 fF
# against 23.04 and a pin to 0.326 ns against 0.32, so once a route is due, pins
# within 10% of the capacitance limit and 5% of the slew limit are buffered too.
set missed [lmap pin $slew_pins {get_full_name $pin}]
if {[llength $slew_pins] + [llength $capacitance_pins] > 0} {
  set slew_pins [violators -max_slew 0.95]
  set capacitance_pins [violators -max_capacitance 0.90]
  puts "ECO electrical: [llength $slew_pins] pins above 95% of the slew limit, [llength $capacitance_pins] above 90% of the capacitance limit"
}

# The loads over the slew limit move to a BUFx8 at their centroid, which joins the
# driver's net.
set loads {}
foreach pin $slew_pins {
  if {[get_property $pin direction] ne "input"} continue
  set slack [get_property $pin slack_max]
  if {[lsearch -exact $missed [get_full_name $pin]] < 0 && $slack ne "INF" && $slack < 20.0} {
    puts "ECO electrical: [get_full_name $pin] under the slew limit keeps its driver for its setup slack of $slack ps"
    continue
  }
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
  puts "ECO electrical: $count loads of $net moved to a new buffer"
}

# A driver over its capacitance limit keeps a short wire to a BUFx4 beside it, which
# takes every load. The buffer's delay comes out of the driver's setup slack, which
# is read first.
foreach pin $capacitance_pins {
  if {[get_property $pin direction] ne "output"} continue
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && $slack < 20.0} {
    puts "ECO electrical: [get_full_name $pin] keeps its loads for its setup slack of $slack ps"
    continue
  }
  set driver [sta::sta_to_db_pin $pin]
  set loads {}
  foreach iterm [[$driver getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  lassign [[$driver getInst] getLocation] x y
  add_buffer BUFx4_ASAP7_75t_SL $loads $x $y
  puts "ECO electrical: [llength $loads] loads of [[$driver getNet] getName] moved to a new buffer beside [get_full_name $pin]"
}

if {$buffers == 0} {
  puts "ECO electrical: no slew or capacitance miss, every wire is kept"
  save_stage 7_eco_electrical
  file copy -force $spef $build_dir/7_eco_electrical.spef
  exit
}

# PLACEMENT OF THE NEW BUFFERS
# Every other cell is locked while the buffers are legalised, and the fillers make
# room for them.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {60 60}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

route_block $new_cells 7_eco_electrical
save_stage 7_eco_electrical

# EXTRACTION
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco_electrical.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/7_eco_electrical.spef
}
report_stage_timing $reports/7_eco_electrical.txt
set left [concat [violators -max_slew] [violators -max_capacitance]]
puts "ECO electrical: [llength $left] pins over a slew or capacitance limit after the route"
foreach pin [lrange $left 0 9] {
  puts "  [get_full_name $pin]"
}
