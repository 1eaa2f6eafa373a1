source flow/settings.tcl

load_stage $build_dir/3_global.odb
estimate_parasitics -placement

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis, so scan_en gets its buffer by hand.
buffer_ports -buffer_cell $port_buffer
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_port_buffer -net_name scan_en_port

# ELECTRICAL REPAIR
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $build_dir/reports/3_place_timing.txt
report_checks -path_delay max -group_path_count 5 -format end > $report
report_checks -path_delay max -digits 1 -fields {fanout cap slew} >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report]

save_stage 3_place
