Ninth pass: a route of the whole block in the ECO stage
=======================================================

The ninth pass rebuilt the block from a clean checkout and ran the ECO stage in
its new form: a first round of swaps and buffers, a new route of the whole
block from the placement, and a second round of swaps on the new wires.

Build
-----

A clean clone of 82d9804 with an empty build folder ran ``make final`` on 8
threads, synthesis to the final GDS in 2 h 2 min (detailed route 71 min, 32.8 GB
at peak), with the seventh and eighth passes' figures at every stage (setup
-16.4 ps at global route after repair, 23,672 markers in the first detailed
route pass and none at the end). The ECO commit b1e2ad4 was then pulled into the
same checkout, and ``make -k -j2 signoff`` ran from the ECO stage on. Between
the two commits only the ECO stage's scripts and documents changed, so make kept
the stage 1 to 6 outputs.

First round
-----------

The capture register swap now judges each swap after the extraction is read
again. The eighth pass's first try judged it on the estimates that a swapped
cell's nets fall back to, which left the register that mattered in L. This time::

   ECO: 52 capture registers of hold paths to a slower flavour, 0 swaps undone
   ECO: capture skew round 1, 1 leaves behind hold misses, 1 clock cells sped up
   ECO: capture skew round 2, 1 leaves behind hold misses, 1 clock cells sped up
   ECO: 386 cells swapped to another threshold voltage

After the swaps the stage's extraction met hold at every corner for the first
time (+0.7 ps at FF, +11.2 ps at SS) with setup at +16.1 ps at SS. The slew
and capacitance misses were left, so the buffers followed as on the eighth
pass::

   ECO: 47 loads of net5799 over the slew limit moved to a new buffer
   ECO: 1 loads of u_selector/_00249_ over the capacitance limit moved to a new buffer
   ECO: 362 hold buffers for 360 endpoints, 0 of them ahead of the endpoint
   ECO: 364 new or resized cells to place

Route of the whole block
------------------------

The route stage removed the wires of all 80,259 signal nets and routed the
block again from its placement, with the route stage's own settings. Global
routing had no overflow (868,328 um against 867,423 um in the route stage),
and the detailed route converged as the route stage's did::

   [INFO DRT-0199]   Number of violations = 23701.    (first iteration; 23,672 in the route stage)
   [INFO DRT-0199]   Number of violations = 0.        (last iteration)
   [INFO DRT-0267] cpu time = 09:18:04, elapsed time = 01:13:53, memory = 28880.84 (MB), peak = 34771.75 (MB)
   ECO route: 0 violations left

The new wires cost the swaps of the first round most of what they had gained.
Timing in the stage's extraction went from +16.1 ps to -21.8 ps of setup at SS
(TNS -2.29 ns), and hold at FF from +0.7 ps to -2.2 ps. The clock wires were
routed again too, so the balance that the first round had reached with 112
clock swaps was partly undone.

Second round
------------

The second round read the new extraction and swapped again, with no buffers::

   ECO: clock round 1, registers 319.8 to 432.2 ps, mean 415.9 ps, 44 clock cells swapped
   ECO: 53 clock cells swapped to another threshold voltage
   ECO: setup round 1, 283 cells to a faster flavour
   ECO: hold round 1, 106 cells to a slower flavour
   ECO: 392 cells swapped to another threshold voltage
   ECO: 23 kinds of violation left, which only buffers repair

==========================  ==============  ===============  =============
stage extraction            setup SS (ps)   hold SS (ps)     hold FF (ps)
==========================  ==============  ===============  =============
final database              -27.0           -15.9            -9.1
first round, swaps          +16.1           +11.2            +0.7
after the new route         -21.8           +10.7            -2.2
second round (7_eco)        +1.8            +10.7            +6.3
==========================  ==============  ===============  =============

Sign-off
--------

``make -k -j2 signoff`` then built the views and ran the sign-off command and
the own checks on 7_eco. Slack was met in both modes at every corner, but the
pending row for it was still in place, so the run ended::

   SIGNOFF FAIL avellino_fps (not signed off): 26 passed; failed: slack; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults
        fail pending/*: nothing fails under the pending row avellino_fps:slack: remove the row

The row was removed in b0024c9, and the release run on the same build then
passed slack (36 of 36 items) and 27 checks in all, with electrical failing
under the release bars (release_1_0.rst). The figures of the slack check were:

===========  ==============  =============  ==============================================
corner       setup (ps)      hold (ps)      worst hold endpoint
===========  ==============  =============  ==============================================
SS           +1.8            +13.2          ``scan_in[12]`` to a store unit entry's SI
TT           +146.0          +13.3          the same
FF           +199.2          +6.3           load unit write data to lane 2's bank 0
===========  ==============  =============  ==============================================

The electrical check stayed open, on other nets than on the eighth pass. The
buffers had repaired ``net5799`` and ``u_selector/_08700_``, and the new
route gave two new misses:

- 22 SE pins of the load unit's skid and beat registers over 0.32 ns at FF,
  0.335 ns at worst (``u_load_unit/skid_rec[131]``).
- ``u_selector/_08766_/Y`` (AOI21x1) at 25.03 to 25.14 fF against 23.04 fF at
  every corner.

The second round cannot add cells, so these stay open. Every other check
passed, DRC, LVS, IR drop (2.51% VDD, 2.08% VSS), clocks (port skew 12.6 ps at
SS, clock-pin slew 33.3 ps at TT) and the record among them. The lock check is
not applicable in the build folder, which has no copy of the locked limits
beside it, and passed in the working checkout (``--only lock``).

Own checks, on the same database:

==============================  =============================================
check                           result
==============================  =============================================
sample latency (tests/latency)  at most 4 cycles in three runs, limit 8
four-state run (tests/xcheck)   no control output unknown after reset
scan flush                      16 chains, 12,472 flops, 0 wrong bits
SLVT and gated shares           18.76% and 94.04%
held operands                   0 toggles in the idle and quarter loads
power ratios                    idle 7.3%, quarter load 18.0%, 98.0% annotated
clocks                          core_clk 319.8 to 426.9 ps, 107.1 ps skew
==============================  =============================================

The block has 79,522 cells at 57.5% utilization and 715 mm of wire.
``make signoff`` took 2 h 30 min from the ECO stage on.

Cause of the electrical misses
------------------------------

The three forms of the ECO route have now each met the misses that they were
given. Each form also showed where the next ones come from. The global-route
stage repairs slew and capacitance on estimated wires, with margins of 30% on
slew and 20% on capacitance, and gives SE pins over 0.19 ns a buffer of their
own. Since that repair left these nets alone, their extracted wires must exceed
the estimates by more than the margins, although the estimates themselves were
not read on this pass (``u_selector/_08766_`` drives 24 fF of wire to one flop's
D pin, 24.5 fF on the net in the extraction). Any new route of a net can
therefore bring a miss that the stage did not see, and an ECO that reroutes the
whole block meets a new set. The next fix belongs at the cause in the global-
route stage, for example a wire length limit in its repair and a lower SE
threshold, which means a new run from global routing on. A smaller step is a
further buffer round after the route of the whole block, whose few nets could be
routed beside held wires as the stage did before b1e2ad4.

What failed or went unchecked
-----------------------------

- The electrical check is open (22 SE pins and one capacitance miss), and
  signoff/pending lists it.
- Stage 1 to 6 outputs came from a clean checkout of 82d9804, and the ECO
  stage on from b1e2ad4 in the same checkout. Between the two commits only the
  ECO stage's scripts and documents changed.
- The route of the whole block took 74 min and 34.8 GB at its peak, which
  leaves no room for a second route on this machine at the same time.
- Setup at SS has 1.8 ps to spare, in the sign-off command and in the stage's
  own extraction alike.
