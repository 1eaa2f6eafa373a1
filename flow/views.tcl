source flow/settings.tcl
source flow/corners.tcl

# One corner a session: with both loaded, the fast model would take the slow
# clock-to-output.
set corner $::env(VIEW_CORNER)
set views $build_dir/views

read_corner_libraries [list $corner]
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_constraints $views/avellino_fps_views.sdc
set_propagated_clock [all_clocks]
set_parasitics_model

set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/avellino_fps_$corner.spef
read_spef $views/avellino_fps_$corner.spef

write_timing_model -library_name avellino_fps_$corner -cell_name avellino_fps $views/avellino_fps_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/avellino_fps.lef
}
