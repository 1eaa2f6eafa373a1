source flow/settings.tcl

load_stage $build_dir/3_scan.odb

# GLOBAL PLACEMENT
# Synthesis buffers go first, so that the placer sees the real nets; the placement
# stage buffers again from the cell positions. The placer runs without its timing-driven
# mode: on this netlist every timing iteration rebuffers the whole design (RSZ
# fullyRebuffer) and took over ten minutes. Timing is repaired after legalization.
remove_buffers

# Each lane's cells go to the group of its channel's region, made at the floorplan.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^g_datapath\[([0-3])\]\.u_lane/} [string map {\\ ""} [$inst getName]] -> lane]} {
    [$block findGroup lane_$lane] addInst $inst
  }
}

global_placement -density 0.60 -routability_driven

# Repair and legalization may move a cell out of its channel, and must put their
# buffers where the nets are, so the regions go now.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# SPARE CELLS
# The spare flops join the clock nets and the chains from here on.
source flow/spare_cells.tcl

# SCAN CHAINS
source flow/scan_stitch.tcl

# A legal copy, so that sign-off can judge the macros and the supply pins here.
detailed_placement
check_placement

save_stage 3_global
