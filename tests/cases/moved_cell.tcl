source flow/settings.tcl

# A copy of the ECO database with one logic cell of the selector one site to the east.
# The base layer comparison must refuse it.
read_db $build_dir/7_eco.odb
set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
  if {[string match u_selector/* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    set moved $inst
    break
  }
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + $site}] $y
puts "moved [$moved getName] from $x $y to [expr {$x + $site}] $y"
file mkdir $build_dir/cases
write_db $build_dir/cases/moved_cell.odb
