set platform_dir $::env(PLATFORM_DIR)
set odb $::env(POWER_ODB)
set vcd $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)
set result_file $::env(POWER_RESULT)
set min_annotated_pct 95.0

# TT LIBRARIES
# Standard cells of all three flavours at 0.7 V and 25 C; the macros have a typical view only.
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
    read_liberty $file
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_liberty $platform_dir/lib/NLDM/fakeram7_256x256.lib

# DESIGN AND PARASITICS
read_db $odb
read_sdc constraints/avellino_fps_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# ACTIVITY
read_vcd -scope $scope $vcd
set annotation_file [file rootname $result_file].annotation.txt
report_activity_annotation > $annotation_file
set annotation [read [open $annotation_file]]
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
  puts "POWER FAIL: activity annotation report not understood: $annotation"
  exit 1
}
set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]

# POWER
set report_file [file rootname $result_file].report.txt
report_power -digits 6 > $report_file
set report [read [open $report_file]]
puts $report
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
    puts "POWER FAIL: no $group row in the power report"
    exit 1
  }
  set power($group) [expr {1000.0 * $total}]
}
set cells_mw [expr {$power(Sequential) + $power(Combinational) + $power(Clock)}]
if {abs($cells_mw + $power(Macro) + $power(Pad) - $power(Total)) > 0.001 * $power(Total) + 1e-6} {
  puts "POWER FAIL: groups do not add up to the total"
  exit 1
}

set result [open $result_file w]
puts $result [format "cells_mw %.6f" $cells_mw]
puts $result [format "sequential_mw %.6f" $power(Sequential)]
puts $result [format "combinational_mw %.6f" $power(Combinational)]
puts $result [format "clock_mw %.6f" $power(Clock)]
puts $result [format "macro_mw %.6f" $power(Macro)]
puts $result [format "annotated_pct %.2f" $annotated_pct]
close $result
puts [format "standard cells %.4f mW, macros %.4f mW left out, %.1f%% of pins annotated from %s" \
  $cells_mw $power(Macro) $annotated_pct $vcd]
if {$annotated_pct < $min_annotated_pct} {
  puts [format "POWER FAIL: only %.1f%% of pins have activity from the simulation" $annotated_pct]
  exit 1
}
