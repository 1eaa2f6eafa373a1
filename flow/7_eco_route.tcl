source flow/settings.tcl
source flow/corners.tcl
source flow/eco_route.tcl
set reports $build_dir/reports

load_routed_stage $build_dir/7_eco_edit.odb
set block [ord::get_db_block]
set file [open $build_dir/7_eco_edit_moved.txt]
set moved [split [read -nonewline $file] \n]
close $file

if {[llength $moved]} {
  puts "ECO route: [llength $moved] new or moved cells, every signal net is routed again"
  route_block $moved 7_eco_route
} else {
  puts "ECO route: no cell was added or moved, every wire is kept"
}

save_stage 7_eco_route

# EXTRACTION
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/7_eco_route.spef
}
report_stage_timing $reports/7_eco_route.txt
