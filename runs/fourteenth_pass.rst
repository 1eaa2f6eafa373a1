Fourteenth pass: release 1.3 from a clean checkout
==================================================

The fourteenth pass is the release 1.3 candidate: one ``make -k -j2 signoff``
from a clean clone of 75d825b (STATUS.JOB_ERROR, version 0x02, the load
request repair and ``pt_in_tready`` without ``tkeep``) with build/ linked to a
new, empty folder, on 12 threads (cores 0 to 11), started at 17:24.

Stages
------

=========================  =======  =============================================
stage                      done     figures
=========================  =======  =============================================
synthesis to placement     17:43    936 spare cells in 72 groups, 118.6 um2;
                                    52.9% utilization at the floorplan;
                                    placement -4.9 ps, TNS -59 ps at SS, hold
                                    +38.6 ps
clock tree                 17:56    -7.9 ps, TNS -33 ps at SS, hold +2.2 / +0.3
                                    ps at SS / FF
global route               19:22    before repair -216.7 ps (selector pair
                                    registers from lane 1's ``out_rec``); after
                                    repair -31.1 ps with 5 endpoints left; after
                                    the scan enable buffers (71) and their
                                    incremental route -129.2 ps, TNS -16.2 ns,
                                    hold +19.3 / -1.6 ps, no overflow
detailed route, final      20:30    0 router markers after 1 h 02 min (35.2 GB
                                    at peak), 729 mm of wire; -40.4 ps, TNS
                                    -1.62 ns at SS, hold -5.2 / -1.7 ps at SS /
                                    FF in the stage's extraction, 59%
                                    utilization
ECO first round            20:58    219 clock cells and 510 cells swapped
                                    (-3.0 ps, TNS -3 ps at SS, hold +21.0 /
                                    +3.5 ps), then 15 slew drivers, capacitance
                                    buffers, 187 scan enable nets split into
                                    464 groups and 5 hold buffers, 494 cells
                                    added
ECO route of the block     22:10    0 router markers; -76.4 ps, TNS -27.2 ns
                                    at SS, hold +20.8 / -7.9 ps at SS / FF in
                                    the stage's extraction
=========================  =======  =============================================

The pass was stopped at that point, before the ECO stage's electrical step,
its second round of swaps, the views and the sign-off command, so release 1.3
has no sign-off verdict from it.

The placement and the clock tree are the best of any pass (the eleventh had
-6.7 and -20.3 ps, the twelfth -22.9 and -66.5 ps): the port path from
``tkeep`` to ``pt_in_tready`` that limited both is gone.

The global-route stage took 86 minutes, of which about 55 in a hold repair
that stalled near -1.7 ps on the SRAM write data for several hundred rounds.
Its end figure is set by wires that its incremental routes lengthened after
its own electrical repair: the worst path leaves lane 2's ``out_rec[76]``
through an INVx1 that drives 24.2 fF at a 380 ps slew, and is clocked 84 ps
after the selector register that captures it::

     533.8  533.8   clock network delay (propagated)
      69.3  603.1 v g_datapath[2].u_lane/g_distance[0].u_distance/out_rec[76]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     165.2  768.2 ^ g_datapath[2].u_lane/g_distance[0].u_distance/_5113_/Y (INVx1_ASAP7_75t_R)
     ...
    1533.8   data arrival time
     449.6 1449.6   clock network delay (propagated)
    -129.2   slack (VIOLATED)

The ECO stage's first round upsizes drivers above 85% of their slew limit,
which covers this inverter.

At the final stage the worst paths are still the selector's pair registers
fed by lane 1's ``out_rec`` (-40.4 ps), against -62.3 ps and TNS -18.1 ns in
the twelfth pass.

Checks on the final database
----------------------------

Beside the ECO stage, the sign-off command's logic checks ran on 6_final
(``--only gatesim,equiv,rtl,structure,crossings,size -D layout=6_final``), and
CI's flow and own checks on the pass's placed database::

   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  crossings    5 of 5 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 81 s
   PASS  gatesim      24 of 24 items passed, 984 s
   PASS  rtl          7 of 7 items passed, 1092 s

The routed database holds the 16 version cells, and the gate-level bench read
the ID with version 0x02. On 3_global, early sign-off (placement, constrained,
exceptions, sdc), grid, macros and the floorplan check passed, with both of
its failure cases failing as they must, and the own checks gave sample latency
4 cycles, the four-state run and the scan flush passing, SLVT 20.6% and 92.96%
of the flops gated.

After the ECO route
-------------------

The route of the whole block lost the 73 ps that the first round's swaps had
won. The worst paths now run from the lane output valid registers through the
splitter's compaction to the store unit's entry inputs, on long wires that the
new route laid::

     409.0  409.0   clock network delay (propagated)
      66.7  475.7 ^ g_datapath[2].u_lane/out_valid$_SDFFE_PN0N_/QN (SDFHx1_ASAP7_75t_L)
     133.3  694.8 v u_splitter/_10880_/Y (AND2x4_ASAP7_75t_SL)
      92.8  824.5 v u_splitter/wire11140/Y (BUFx16f_ASAP7_75t_R)
      98.8 1197.5 v u_store_unit/load_slew1357/Y (BUFx16f_ASAP7_75t_SL)
    1445.1   data arrival time
     -76.4   slack (VIOLATED)

In the twelfth pass the same route ended at -41.5 ps and TNS -1.03 ns, and the
stage's last round of swaps then reached +1.2 ps. Whether the swaps can close
-76.4 ps and TNS -27 ns here was not seen. The next pass should judge the ECO
route's wire growth on these nets before it starts: the splitter-to-store
nets and the lane valid fan-out are the candidates for a route of the
changed nets only, or for buffers placed by the first round with more margin.
