Twelfth pass: the release 1.2 base from a clean checkout
========================================================

The twelfth pass is the release 1.2 candidate: one ``make -k -j2 signoff``
from a clean clone of 5d71dcd (spare cells, version ties, capacitance buffers
from 70% for drivers without a larger drive) with build/ linked to a new, empty
folder, on 8 threads (cores 0 to 7), started at 22:36. At 01:44, before any own
check ran, the clone was brought forward to 7657edf, which changes only the
scan flush and power scripts (they failed to build their netlist simulation
with the bench's new tie-cell models, as CI's own checks showed on the changed
design). No flow file differs between the two commits.

Stages
------

=========================  =======  =============================================
stage                      done     figures
=========================  =======  =============================================
synthesis to placement     22:56    936 spare cells in 72 groups, 118.6 um2;
                                    placement -22.9 ps at SS
clock tree                 23:10    -66.5 ps at SS (port path of
                                    ``pt_in_tready``), hold +17.0 / -4.7 ps
global route               23:44    -23.4 ps, TNS -131 ps, 870,940 um, no
                                    overflow
detailed route, final      01:16    -62.3 ps, TNS -18.1 ns at SS, hold -9.2 ps at
                                    FF; detailed route 1 h 17 min
ECO first round            01:45    395 swaps (-9.6 ps, TNS -286 ps), then 21
                                    capacitance buffers, 455 scan enable groups,
                                    177 hold buffers, 658 cells added
ECO route of the block     03:04    -41.5 ps, TNS -1.03 ns at SS, hold -11.6 ps
                                    at FF, 0 router markers, 1 h 07 min
ECO electrical step        04:40    0 capacitance and 4 slew misses after the
                                    first route, so 4 buffers and a second
                                    route (1 h 15 min): -56.3 ps at SS, hold
                                    -10.6 ps at FF, 2 pins still over a slew
                                    or capacitance limit
ECO second round           04:55    110 swaps: setup +1.2 ps at SS, hold +6.1
                                    ps at FF in the stage's extraction; one
                                    slew miss had no faster flavour
=========================  =======  =============================================

The own checks ran beside the sign-off command, whose run was not over when
the session ended, so the pass has no verdict, and release 1.2 is not recorded
from it. The own checks that ended:

==================================  =========================================
check                               result
==================================  =========================================
sample latency                      4 cycles at worst, limit 8
SLVT share, gated flops             19.45%, 92.97% (94.04% in the eleventh
                                    pass, before the free-running spare flops)
scan flush                          pass
power, idle and quarter load        8.9% and 19.5% of back-to-back
core_clk insertion, SS              328.4 to 440.3 ps, 111.9 ps skew
base layers                         682,230 cells written to
                                    twelfth_pass_base_layers.sha256; the
                                    same comparison on a copy with one
                                    selector cell moved by a site failed on
                                    ``logic`` and ``all``, as it must
==================================  =========================================

The sign-off command's checks that ended before the session did: size, design,
structure, bench, crossings, coverage, equivalence, LVS, placement, grid,
power, parasitics, corners, gatesim and macros passed, and two failed, so
release 1.2 is not signed off from this build::

   FAIL  electrical   5 of 13 items passed, 940 s
           fail slew/func/SS: 1 pins over; worst u_selector/_07233_/A2 0.3259 ns (at most 0.32)
           fail capacitance/func/FF: 1 pins over; worst u_selector/_08294_/Y 24.04 fF (at most 23.04)
   FAIL  slack        34 of 36 items passed, 942 s
           fail hold/func/FF: -0.001519 ns (at least 0), pt_in_tdata[32] to u_load_unit/skid_rec[32]$_DFFE_PP_/D; 3 of 26492 endpoints miss, by 0.002428 ns in all

Setup passed at every corner. The capacitance miss is again a selector gate
whose wire the second route of the block changed, after the first route had
none, and the ECO's last round left the one slew miss it reported. The
remaining checks had not ended. The digest
file is this build's, written by flow/base_layers.tcl; it becomes release
1.2's only with a sign-off verdict of PASS on the same base.

Setup is worse than in the eleventh pass at every stage from the clock tree on
(-20.3, -16.4, -27.0 and +16.1 ps there). The worst paths launch from the lane
output registers and land in the selector and splitter, with the launch clock
about 50 to 70 ps later than the capture clock (``out_rec[60]`` at 441.4 ps
against ``pair_right[82]`` at 368.9 ps in the final stage), and the port
registers' mean arrival sits 64 ps after ``pt_in_tready``'s.

A trial of the clock tree stage on the same placement, with the 144 spare flops
taken off the clock root before the tree and hung on the leaf of the nearest
ungated register after it, gave the same figure (-61.2 ps after repair, mean
arrival 459.7 ps), so the spare flops on the root are not the cause. Two more trials ran to the
clock tree on 4 threads beside the build:

================================================  ==============  ==============
checkout                                          placement (ps)  clock tree (ps)
================================================  ==============  ==============
13dfb9b (release 1.1)                             -6.7            -20.3
5d71dcd without the spare cell stage              -34.3           -41.4
5d71dcd, the twelfth pass (8 threads)             -22.9           -66.5
================================================  ==============  ==============

13dfb9b repeats the eleventh pass's tree figure exactly. Without its spare
cells, 5d71dcd differs from it only by the version ties' netlist (the ID read
multiplexer takes eight tie outputs instead of constants), and its placement
and tree are already 20 to 30 ps worse, with the same port register spread
(mean arrival 456.5 ps against 410.6 ps at ``samples_sent[6]``). The placer's
result moves that much with a small change of the netlist, and the tree's port
and lane output balance with it, so the base of release 1.2 needs its own
closure in the tree and ECO stages rather than a change to the spare cells.
