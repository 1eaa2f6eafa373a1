# A copy of the design in which the clock gates of the lane pipelines are held open through
# their test enables, so the lanes are clocked in every cycle. Without stalls on pt_out the
# lanes still pass the same records, so the replay holds and the ratios must fail.
read_db $::env(POWER_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] open_gates_tie]
set high [odb::dbNet_create $block open_gates]
[$tie findITerm H] connect $high
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_lane/* [$inst getName]]} {
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect $high
    incr gates
    set place [$inst getLocation]
  }
}
$tie setLocation {*}$place
$tie setPlacementStatus PLACED
puts "$gates clock gates held open"
write_db $::env(POWER_BAD_ODB)
