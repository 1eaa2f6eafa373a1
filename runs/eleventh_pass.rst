Eleventh pass: the clean rebuild
================================

The tenth pass reached SIGNOFF PASS, but on a final database that an earlier
checkout had built. The eleventh pass is the rebuild that the sign-off rule
asks for: one ``make signoff`` from a clean checkout with an empty build
folder, through every stage to the ECO database, the hand-off views, the
sign-off command and the own checks.

Run
---

A fresh clone of 13dfb9b, with build/ linked to a new, empty folder under
/var/cache, ran ``make -k -j2 signoff`` on 8 threads (cores 0 to 7) from 07:29
to 12:54 (5 h 25 min). No file of the checkout was changed during the run.

=========================  ============  ===========================================
stage                      finished      note
=========================  ============  ===========================================
synthesis to placement     07:37         netlist and placed database byte for byte
                                         the ninth pass's
clock tree                 07:45         database byte for byte the ninth pass's
global route               08:09         setup -16.4 ps at SS, hold -2.9 ps at FF
detailed route, final      09:24         0 markers after 1 h 06 min
ECO first round            09:45         112 clock and 386 other swaps, 818 cells
                                         added
ECO route of the block     11:00         0 markers after 1 h 04 min
ECO electrical step        12:11         1 capacitance buffer, second route, 0
                                         markers after 59 min
ECO second round, GDS      12:22         117 swaps
views, sign-off, checks    12:54
=========================  ============  ===========================================

Every stage repeated the ninth and tenth passes' figures. The synthesized
netlist and the placed and clock tree databases are identical to the ninth
pass's files, and the later stages printed the same lines::

   ECO: 112 clock cells swapped to another threshold voltage
   ECO: 386 cells swapped to another threshold voltage
   [INFO GRT-0018] Total wirelength: 870560 um
   [INFO DRT-0199]   Number of violations = 23280.
   ECO route: 0 violations left
   ECO electrical: 0 pins over the slew limit, 1 over the capacitance limit
   ECO electrical: 1 loads of u_selector/_00215_ moved to a new buffer beside u_selector/_08768_/Y
   [INFO GRT-0018] Total wirelength: 871128 um
   [INFO DRT-0267] cpu time = 07:30:47, elapsed time = 00:59:27, memory = 31642.20 (MB), peak = 35848.39 (MB)
   ECO electrical: 0 pins over a slew or capacitance limit after the route
   ECO: 117 cells swapped to another threshold voltage

The two detailed routes of the ECO stage took 1 h 04 min and 59 min, against
1 h 17 min and 1 h 08 min in the tenth pass, with the same markers at every
iteration, so the difference is the machine's load and not the work.

=============================  ==============  ===============  =============
stage extraction               setup SS (ps)   hold SS (ps)     hold FF (ps)
=============================  ==============  ===============  =============
global route                   -16.4           +10.8            -2.9
after the ECO route            -16.1           +2.4             -8.7
after the electrical step      -25.5           +4.0             -0.9
second round (7_eco)           +1.7            +20.3            +8.0
=============================  ==============  ===============  =============

Sign-off
--------

The sign-off command ran on the ECO database while the own checks ran beside
it (12:22 to 12:54)::

   PASS  electrical   13 of 13 items passed, 490 s
   PASS  slack        36 of 36 items passed, 492 s
   PASS  ir           2 of 2 items passed, 1101 s
   PASS  clocks       16 of 16 items passed, 1487 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS avellino_fps: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make`` ended with status 0. Its figures equal the tenth pass's:

=============================  =====================================  ==========
figure                         eleventh pass                          limit
=============================  =====================================  ==========
setup, SS                      +1.72 ps (TT +150.6, FF +204.2)        0
hold, FF                       +8.0 ps (SS +24.1, TT +13.8)           0
slew, worst                    0.3035 ns at SS, no pin over           0.32 ns
capacitance, worst             20.22 fF at FF, no pin over            23.04 fF
port register skew             12.5 ps at FF                          50 ps
clock-pin slew, TT             37.3 ps                                60 ps
IR drop, VDD and VSS           2.515% and 2.076%                      3%
placed cells, utilization      79,977, 58.1% (57.7% in tests/clocks)  none
wire, vias                     716 mm, 882,779                        none
=============================  =====================================  ==========

The own checks of ``make signoff`` passed on the same database::

   +test=workload: LATENCY iterations 2 worst 4 cycles, 0 under hold, 0 not measured, limit 8
   SCAN PASS
   XCHECK PASS
   PASS SLVT share 19.21% is at most 35%
   PASS gated flops 94.04% are at least 90%
   PASS idle power is 7.3% of the workload's, at most 15%
   PASS quarter power is 18.0% of the workload's, at most 45%
   CLOCK core_clk registers 12301 insertion min 315.0 mean 414.7 max 427.3 ps skew 112.4 ps

The held operands of idle lanes had 0 toggles in the idle and quarter-load
runs, and the scan flush checked 16 chains of 12,472 flops with 0 wrong bits.
``make -C tests check-views`` then read the hand-off views back from the same
build (``VIEWS PASS: 6 read-backs``, status 0), with every timing model within
0.00 ps of the routed netlist on its 16 arcs.

runs/signoff.csv, which the record check compares against, held the seventh
pass's figures. ``signoff run --record`` on the same build (13:03 to 13:28)
renewed it from this database and ended ``SIGNOFF PASS avellino_fps: 27
passed`` (the record itself not applicable while it is written).

What failed or went unchecked
-----------------------------

- The lock check is not applicable in a checkout that has no copy of the
  locked limits beside it. ``signoff run --only lock`` in the working checkout
  of 13dfb9b passed.
- The electrical step still routes the block twice. The capacitance miss that
  calls for the second route comes from selector gates (AOI21x1) that drive
  registers 70 um or more away, and a repair of those wires in the routing
  stage would save an hour of the ECO stage. It was not tried.
- The sign-off command passes with notes on what it leaves out or estimates.
  The main ones of this run:

  - Equivalence rests on 20,000 random cycles for 4 of 39,709 compare points
    (``s2_carry[3]`` of the first distance unit in lanes 0 to 3), and compares
    with ``scan_en`` at 0 only.
  - The DRC deck ran on 108 of the die's 540 windows. The 55,559 markers in
    18 rules that stock blocks also break are not judged.
  - The kit has no LVS deck, so metal and vias were traced to the cells' pins
    and no device was extracted.
  - Paths through the SRAMs, and power and IR drop, are estimates, because the
    macros' views are typical only.
  - One set of RC rules serves the slow and the fast corner.
  - The activity for power comes from a run without cell delays, so glitch
    power is left out.
