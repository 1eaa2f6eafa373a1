# A copy of the stitched design in which one scan flop has its scan enable tied low, so
# it captures functional data while the others shift. The shift test must fail on it.
read_db $::env(SCAN_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set victim [$block findInst [lindex [lsort $flops] [expr {[llength $flops] / 2}]]]

set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] bad_scan_enable_tie]
set low [odb::dbNet_create $block bad_scan_enable]
[$tie findITerm L] connect $low
[$victim findITerm SE] disconnect
[$victim findITerm SE] connect $low
puts "scan enable of [$victim getName] tied low"
write_db $::env(SCAN_BAD_ODB)
