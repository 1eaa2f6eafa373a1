source flow/settings.tcl

# A copy of the placed design with one spare NAND2 of the selector removed and bit 1's
# tie-high cell 60 um from its gate. check_floorplan must refuse both.
read_db $build_dir/3_global.odb
set block [ord::get_db_block]
set removed [$block findInst spare_selector_0_nand_1]
$removed setDoNotTouch 0
odb::dbInst_destroy $removed
foreach inst [$block getInsts] {
  if {[regexp {u_version[./]g_bit\[1\]\.u_high$} [string map {\\ ""} [$inst getName]]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 60 * [$block getDbUnitsPerMicron]}] $y
  }
}
file mkdir $build_dir/cases
write_db $build_dir/cases/spare_faults.odb
