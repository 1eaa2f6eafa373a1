source flow/settings.tcl

# A copy of the placed design with lane 0's bank 0 unmirrored, so that its pins face
# west, away from the channel. check_floorplan must refuse it.
read_db $build_dir/3_global.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string map {\\ ""} [$inst getName]] eq "g_lane\[0\].u_bank0/u_macro"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
file mkdir $build_dir/cases
write_db $build_dir/cases/wrong_orientation.odb
