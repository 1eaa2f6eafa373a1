source flow/settings.tcl
source flow/corners.tcl

# Five worst setup paths at SS or hold paths at FF of a routed database with its
# extraction, one corner in the session as sign-off reads it, as a table for the
# release records: start, end, slack, and the launch and capture clock arrivals.
set corner $::env(PATH_CORNER)
set check [dict get {slow max fast min} $corner]
load_routed_stage $::env(PATH_ODB) [list $corner]
read_spef -corner $corner $::env(PATH_SPEF)

proc arrival_lines {report} {
  set arrivals {}
  foreach line [split $report \n] {
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+clock network delay} $line -> increment total]} {
      lappend arrivals $total
    }
  }
  return $arrivals
}

set output [open $::env(PATH_OUTPUT) w]
puts $output [format "%-60s %-60s %9s %9s %9s" start end "slack" "launch" "capture"]
foreach path [find_timing_paths -path_delay $check -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  tee -quiet -variable report [list report_checks -path_delay $check -from [get_property $path startpoint] \
    -to [get_property $path endpoint] -format full_clock -digits 1]
  lassign [arrival_lines $report] launch capture
  puts $output [format "%-60s %-60s %9.1f %9s %9s" $start $end $slack $launch $capture]
}
close $output
puts [exec cat $::env(PATH_OUTPUT)]
