set platform_dir $::env(PLATFORM_DIR)
set odb $::env(POWER_ODB)
set vcd $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)
set result_file $::env(POWER_RESULT)

proc fail {message} {
  puts "POWER FAIL: $message"
  exit 1
}

# TT LIBRARIES
# Standard cells of all three flavours at 0.7 V and 25 C; the macros have a typical view only.
source $platform_dir/liberty_suppressions.tcl
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
    lappend libraries $file
  }
}
lappend libraries $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram7_256x256.lib
foreach file $libraries {
  set text [exec sh -c "zcat -f $file 2> /dev/null | head -n 400"]
  if {![regexp -line {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage] ||
      ![regexp -line {nom_temperature\s*:\s*([0-9.]+)} $text -> temperature] ||
      $voltage != 0.7 || $temperature != 25} {
    fail "[file tail $file] is not a 0.7 V, 25 C library"
  }
  read_liberty $file
}

# DESIGN AND PARASITICS
read_db $odb
read_sdc constraints/avellino_fps_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics_file [file rootname $result_file].parasitics.txt
  report_parasitic_annotation > $parasitics_file
  set parasitics [read [open $parasitics_file]]
  set unannotated_drivers {}
  foreach line [split $parasitics "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      lappend unannotated_drivers $count
    } elseif {[string trim $line] ne ""} {
      fail "parasitic annotation line not understood: $line"
    }
  }
  if {[llength $unannotated_drivers] != 2} {
    fail "parasitic annotation report not understood: $parasitics"
  }
  set nets [llength [get_nets *]]
  if {[lindex $unannotated_drivers 0] >= $nets / 2} {
    fail "[lindex $unannotated_drivers 0] drivers of $nets nets have no parasitics, so the parasitics do not belong to $odb"
  }
} else {
  estimate_parasitics -placement
  set nets [llength [get_nets *]]
  set unannotated_drivers {estimated estimated}
}

# Every instance that is not a filler or tap must have a TT cell, since report_power gives
# an instance without one no power at all.
set macros 0
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  }
  dict incr masters [$master getName]
}
dict for {name count} $masters {
  if {[get_lib_cells -quiet */$name] eq "" && ![regexp {^(FILLER|FILLERxp5|TAPCELL|DECAP)} $name]} {
    lappend missing "$name ($count)"
  }
}
if {[llength $missing] > 0} {
  fail "no TT Liberty cell for [join $missing {, }]"
}

# ACTIVITY
read_vcd -scope $scope $vcd
set annotation_file [file rootname $result_file].annotation.txt
report_activity_annotation > $annotation_file
set annotation [read [open $annotation_file]]
array set sources {}
foreach line [split $annotation "\n"] {
  if {[regexp {^(\w+)\s+(\d+)$} $line -> source count]} {
    set sources($source) $count
  } elseif {[string trim $line] ne ""} {
    fail "activity annotation line not understood: $line"
  }
}
if {![info exists sources(vcd)] || $sources(vcd) == 0} {
  fail "no pin has activity from $vcd"
}
set pins 0
foreach source [array names sources] {
  incr pins $sources($source)
}
set annotated_pct [expr {100.0 * $sources(vcd) / $pins}]

# POWER
# Every line of the report must be one of its headings, rules or rows.
set report_file [file rootname $result_file].report.txt
report_power -digits 6 > $report_file
set report [read [open $report_file]]
puts $report
set number {[-+]?[0-9.]+(?:e[-+]?\d+)?}
foreach line [split $report "\n"] {
  if {[regexp "^(\\w+)\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s+$number%$" $line -> group \
        internal switching leakage total]} {
    set power($group) [list $internal $switching $leakage $total]
  } elseif {![regexp {^(\s*|-+|Group\s+Internal\s+Switching\s+Leakage\s+Total|\s+Power\s+Power\s+Power\s+Power \(Watts\)|(\s+[0-9.]+%){3})$} $line]} {
    fail "power report line not understood: $line"
  }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![info exists power($group)]} {
    fail "no $group row in the power report"
  }
}
set sum 0.0
foreach group {Sequential Combinational Clock Macro Pad} {
  set sum [expr {$sum + [lindex $power($group) 3]}]
}
set total [lindex $power(Total) 3]
if {abs($sum - $total) > 0.001 * $total + 1e-9} {
  fail "groups do not add up to the total"
}

# RESULT
# Figures in mW, the columns internal, switching, leakage and total.
set result [open $result_file w]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  set row {}
  foreach value $power($group) {
    lappend row [format %.6f [expr {1000.0 * $value}]]
  }
  puts $result "group $group [join $row { }]"
}
puts $result "macros $macros"
puts $result "pins $pins"
puts $result [format "annotated %d %.2f" $sources(vcd) $annotated_pct]
puts $result "nets $nets"
puts $result "unannotated_drivers [join $unannotated_drivers { }]"
close $result
set cells_mw [expr {1000.0 * ([lindex $power(Sequential) 3] + [lindex $power(Combinational) 3] + [lindex $power(Clock) 3])}]
puts [format "standard cells %.4f mW, %d macros %.4f mW, %.1f%% of pins annotated from %s" \
  $cells_mw $macros [expr {1000.0 * [lindex $power(Macro) 3]}] $annotated_pct $vcd]
