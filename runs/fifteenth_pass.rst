Fifteenth pass: the ECO stage of release 1.3 with kept guides
===============================================================

The fifteenth pass is the release 1.3 layout. It continues the fourteenth
pass's clean build of 75d825b (fourteenth_pass.rst) with ``make -k -j2
signoff`` on 12 threads (cores 0 to 11), from the first stage whose inputs
changed. Synthesis to the ECO stage's first round (7_eco_edit) are the
fourteenth pass's databases, whose inputs did not change.

- 49d16e2 changed the ECO stage's two routes of the block, so make ran again
  from 7_eco_route (23:10).
- 1afa158 changed the second round's setup swaps. The change is guarded to
  the second round, so the first round's result stands as it was; its outputs
  and the two routes' were touched to be newer than flow/7_eco.tcl, and make
  ran again from the second round (00:58).

The route of the block
----------------------

In the fourteenth pass the ECO route lost the 73 ps that the first round's
swaps had won (-3.0 to -76.4 ps at SS, TNS -27.2 ns). Its total wire was the
same as the final stage's (733 against 732 mm), but a new global route of
every net had moved nets that the edits never touched. Against the final
stage's extraction, 369 nets gained more than 3 fF and 518 lost more than
3 fF. The worst path ran through the splitter's ``wire12665`` net, which went
from 33.0 to 42.9 fF, and its wire delay from 49.2 to 81.1 ps::

     final stage  33.0   24.6   31.9  544.8 v u_splitter/wire12665/Y (BUFx16f_ASAP7_75t_R)
                               149.3   49.2  594.0 v u_splitter/_10880_/B (AND2x4_ASAP7_75t_SL)
     ECO route    42.9   18.3   33.1  561.5 v u_splitter/wire12665/Y (BUFx16f_ASAP7_75t_R)
                               244.1   81.1  642.6 v u_splitter/_10880_/B (AND2x4_ASAP7_75t_SL)

The databases keep the global route's guides of every net (82,789 of 83,363
nets on 6_final). flow/eco_route.tcl now saves the guides of every net that no
new or moved cell touches, removes every signal wire, routes the block
globally for the changed nets' guides, puts the saved guides back on every
other net and runs the detailed router on the whole block as before::

   7_eco_route route: 719 nets of 497 new or moved cells take new guides, 82564 nets keep their 867880 guides
   [INFO DRT-0199]   Number of violations = 24167.
   [INFO DRT-0199]   Number of violations = 3289.
   [INFO DRT-0199]   Number of violations = 2387.
   [INFO DRT-0199]   Number of violations = 74.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 11:07:32, elapsed time = 01:01:17, memory = 33689.17 (MB), peak = 38764.80 (MB)

A test on a copy gave the same guides on the three nets of the old worst path
before and after. After the route, 22 nets had gained more than 3 fF on the
final stage's extraction (at most 5.4 fF), against 369 with a new global
route.

========================  ==================  ==================
                          new global route    kept guides
                          (fourteenth pass)   (fifteenth pass)
========================  ==================  ==================
SS setup WNS              -76.4 ps            -9.8 ps
SS setup TNS              -27.2 ns            -21.5 ps
SS hold                   +20.8 ps            +9.1 ps
FF hold                   -7.9 ps             -0.5 ps
router markers            0                   0
wire                      733 mm              733 mm
electrical step           6 slew pins, route  no miss, wires kept
========================  ==================  ==================

The electrical step found no slew or capacitance miss on the new wires, so
its second route of the block did not run.

The second round
----------------

The second round's swaps (779 cells, 49 of them clock cells) left one
endpoint at -5.3 ps at SS in the stage's extraction, hold +9.0 and +5.1 ps at
SS and FF::

      64.3  561.4 ^ u_bucket_manager/en_live_q$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     ...
     150.1 1010.6 v u_bucket_manager/_15684_/Y (OA211x2_ASAP7_75t_SL)
     ...
      -5.3   slack (VIOLATED)   u_bucket_manager/en_idx[0]$_SDFFE_PP0P_/D

The launch register is clocked 63 ps after the capture register, and every
cell of the path except the two registers was already in SL. The setup swaps
had skipped registers. In a probe on that database, en_live_q in SL gave +7.3
ps with 35 ps of hold left at its output, and both registers in SL +11.7 ps.
So the second round now also swaps a failing path's launch register where its
output keeps the 20 ps hold reserve (1afa158).

With that change the second round swapped 780 cells, en_live_q among the four
setup swaps, and its own extraction read +3.4 ps at SS (the selector's pair
registers from lane 2's ``out_rec``) and hold +9.0 and +5.1 ps at SS and FF.

Sign-off
--------

The sign-off command of ``make signoff`` ran on 7_eco (00:58 to 02:07 for the
second round, views and sign-off)::

   PASS  lvs          7 of 7 items passed, 351 s
   PASS  electrical   13 of 13 items passed, 781 s
   PASS  slack        36 of 36 items passed, 783 s
   PASS  gatesim      24 of 24 items passed, 1361 s
   PASS  drc          3 of 3 items passed, 1544 s
   FAIL  record       14 of 16 items passed, 0 s
   SIGNOFF FAIL avellino_fps (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check of the layout passed. The record check compares the main figures
with runs/signoff.csv, which still held release 1.1's, and two had moved by
more than 2%: cell area 12,436 against 12,141 um2 and wire 732.9 against
716.5 mm (the spare cells, the version ties and the RTL changes of releases
1.2 and 1.3). A second run of the command with ``--record`` on the same build
wrote the new figures into runs/signoff.csv and ended::

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS avellino_fps: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=====================================  ==================  ==================
figure                                 release 1.1         release 1.3
=====================================  ==================  ==================
setup at SS                            +1.7 ps             +3.4 ps
hold at FF                             +8.0 ps             +6.9 ps
worst slew, capacitance                0.304 ns, 20.22 fF  0.291 ns, 17.69 fF
port register skew at FF               12.5 ps             19.1 ps
IR drop VDD, VSS                       2.52%, 2.08%        2.51%, 2.10%
cells placed                           79,977              82,941
cell area                              12,141 um2          12,436 um2
wire                                   716.5 mm            732.9 mm
idle and quarter power                 7.3%, 18.0%         9.7%, 20.4%
=====================================  ==================  ==================

The own checks of ``make signoff`` passed on 7_eco: sample latency 4 cycles,
the four-state run, the scan flush of 12,617 flops in 16 chains, SLVT 19.18%,
gated flops 92.96%, held operands, power (idle 9.7% and quarter load 20.4% of
back-to-back), clocks (core_clk registers 388.6 to 501.5 ps at SS) and the
base-layer digest with its moved-cell failure. The hand-off views were read
back by ``make -C tests check-views`` (6 read-backs).

What was not run
----------------

- The stages up to the ECO's first round were not run again for the two
  changes; their inputs were unchanged. A clean ``make signoff`` of the final
  commit as a whole has not run, and it takes about six and a half hours on 12
  threads.
- The sign-off runs compared no lock, since the build's checkout has no lock
  folder beside it; ``signoff run --only lock`` in the working checkout passed.

The release run, ``signoff run --release`` on the same build at be7c883 with
the renewed runs/signoff.csv, ended::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS avellino_fps: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
