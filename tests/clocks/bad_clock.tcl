# One register of the output queue loses its clock net.
read_db $::env(CLOCKS_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {u_store_unit/head*} [$inst getName]]} {
    [$inst findITerm CLK] disconnect
    puts "clock pin of [$inst getName] disconnected"
    break
  }
}
write_db $::env(CLOCKS_BAD_ODB)
