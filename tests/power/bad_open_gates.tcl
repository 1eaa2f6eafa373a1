# A copy of the design in which every clock gate is held open through its test enable, so
# every gated flop is clocked in every cycle. The power check must fail on it.
read_db $::env(POWER_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] open_gates_tie]
set high [odb::dbNet_create $block open_gates]
[$tie findITerm H] connect $high
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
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
