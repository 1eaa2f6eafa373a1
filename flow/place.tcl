source flow/settings.tcl

load_stage $build_dir/3_global.odb
estimate_parasitics -placement

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis, so scan_en gets its buffer by hand.
buffer_ports -buffer_cell $port_buffer
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_port_buffer -net_name scan_en_port

# ELECTRICAL REPAIR
# repair_design leaves alone a net that case analysis holds constant, so the scan_en
# tree (about 12,500 loads) is built with the functional case lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# LEGALIZATION
# Buffers on long nets can land over a macro, half its 84 um height from the nearest
# row, so legalization may move a cell up to 60 um.
set legal_reach {60 60}
detailed_placement -max_displacement $legal_reach
optimize_mirroring
check_placement -verbose

# TIMING REPAIR
# Gate cloning copied the load unit's beat and skid clock gates and split their
# registers between the copies, so the port registers hung on short subtrees
# 70 ps ahead of the others. The gates are held while timing is repaired.
set clock_gates [get_cells -hierarchical -filter "ref_name=~ICG*"]
set_dont_touch $clock_gates
estimate_parasitics -placement
repair_timing -setup
unset_dont_touch $clock_gates

# Timing repair can leave slew behind it on the nets it sized around.
repair_design
detailed_placement -max_displacement $legal_reach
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
