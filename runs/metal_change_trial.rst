Metal change: trials of the route of the changed nets
=====================================================

Stage 8 (flow/8_metal.tcl) makes STATUS.JOB_ERROR and version 0x02 on the
base's ECO database by rewiring spare cells and version ties, and routes the
changed nets in a routing session of their own, read from the DEF, in which
every other net is held as special wires. These trials ran the stage on the
final database of the release 1.2 build (6_final, before its ECO stage), which
has the same spare cells and wires of the same kind, on cores 8 to 11 beside
that build.

Netlist
-------

The stage found DONE's AO33, the NOR2 of ``reg_rdata[6]`` and the STATUS
select by query and moved 31 pins::

   metal change: 10 cells used: spare_reg_port_0_flop_0 spare_reg_port_0_inv_0 spare_reg_port_0_nand_0 spare_reg_port_0_nand_1 spare_reg_port_1_nand_0 spare_reg_port_0_oai_0 spare_reg_port_0_nor_0 spare_reg_port_0_inv_1 spare_reg_port_0_aoi_0 spare_reg_port_0_tie_high
   metal change: u_reg_port/_1587_/B2 from u_reg_port/u_version.high[0] to u_reg_port/u_version.low[0]
   metal change: u_reg_port/_1584_/B2 from u_reg_port/u_version.low[1] to u_reg_port/u_version.high[1]

The same rewiring on the placed base (3_place) passed the sign-off command's
equiv (against the changed RTL's netlist) and rtl checks, with 39,747 compare
points against 39,744 on the base, 4 of them on random cycles as before.

Route
-----

The routing session held 81,410 nets with 150,436 of the router's patches and
routed the 26 changed nets with no marker in 46 s at 5.1 GB. The router keeps
no corner spacing against held wires, so the stage checks the tiles that the
new wires reach with the router's own check, on the base and on the changed
database, and counts only the markers that the base does not have:

   metal change: 2 tiles checked, 64 markers in the base, 11 new markers on 5 routed nets

All 11 were corner spacing on M2 and M3 between a routed net and a held one.

===========================================  ==========================================
attempt                                      result
===========================================  ==========================================
1: routed nets again, with a routing         the second session left a short and two
blockage over each marker and 20 nm round    spacing markers at the blockage beside a
                                             pin of ``_0416_`` and ``_0450_``; stopped
2: both nets of each marker routed again,    11, then 2, then 1 new marker after three
no blockage                                  checks, 13 neighbour nets routed again
===========================================  ==========================================

Attempt 2 converges, but each neighbour routed again met a new held wire. The
stage now allows six checks. Its next trial was stopped after its first
session, when the build beside it reached its own detailed route and less than
6 GB of memory was left.

Open
----

- The route has not yet ended clean on a base, and attempt 2 routes
  neighbours of the changed nets again (13 so far), where the release asks for
  the changed nets alone. Both go into release 1.3's record with its figures
  (``nets_rerouted`` of the frozen check).
- The corner spacing markers come from the router's check, which reads 64
  markers in the same tiles of the base, a database that the sign-off command
  passed. Whether the new ones are faults of the kit's rules was not judged;
  the stage treats them as faults.
