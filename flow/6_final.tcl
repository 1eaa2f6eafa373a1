source flow/settings.tcl
source flow/corners.tcl

load_routed_stage $build_dir/5_route.odb
set block [ord::get_db_block]
global_connect

save_stage 6_final
set physical_cells TAPCELL_ASAP7_75t_L
foreach vt {L R SL} {
  lappend physical_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical_cells $build_dir/6_final.v

# STREAM DEF
# The SoC bus obstructions on M7 stay in the database; KLayout would stream them
# as shapes, so the DEF for the GDS leaves them out.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $build_dir/6_final.def

# EXTRACTION
# The kit has one set of extraction rules, so both corners read the same SPEF.
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_stage_timing $build_dir/reports/6_final.txt
