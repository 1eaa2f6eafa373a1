Tenth pass: electrical margins before the ECO route
===================================================

The ninth pass met slack everywhere but left the electrical check open on
two nets that the ECO stage's route of the whole block had made worse. The
tenth pass finds why, repairs with margin before that route, and adds a step
after it that buffers what is left.

Cause
-----

Both misses of the ninth pass were under their limits in the final stage's
extraction and over them after the route of the whole block (FF, read in the
flow's sessions with each SPEF of that pass):

==========================================  ===============  ================
pin                                         final database   after the route
==========================================  ===============  ================
``u_load_unit/skid_rec[131]`` SE slew       0.158 ns         0.335 ns
wire delay to that pin from ``wire5769/Y``  51 ps            111 ps
``u_selector/_08766_/Y`` load               22.2 fF          25.1 fF
==========================================  ===============  ================

- The SE pin hangs on net5704, where one BUFx24 drives 87 SE pins of the
  load unit's skid and beat registers within 9 x 15 um, behind a chain of four
  BUFx24 from the scan_en port buffer. The new route changed the wiring among
  those 87 pins, and the net's farthest pins lost twice the slew. The wire
  capacitance stayed at 12 fF, so the change is in the wire's resistance and
  topology, which no estimate before detailed routing gives.
- ``_08766_`` is an AOI21x1 in SLVT, the largest AOI21 of the kit, and drives
  one flop (``row_best[13]``) 72 um to the east and 26 um to the north. Five
  such gates in the selector were above 85% of their 23.04 fF limit in the
  final database (``_08700_``, ``_08766_``, ``_08764_``, ``_08771_`` and
  ``_08778_``). The ninth pass's route raised ``_08766_`` by 13%.

So the first round, on the final database, only repaired pins over their
limits, and the route after it moved pins from below a limit to above it.

Fix
---

- First round (flow/7_eco.tcl with ``ECO_BUFFERS=1``): the driver upsizing,
  the slew buffers and the capacitance buffers now act on every pin above 85%
  of its limit at either corner, and every scan enable net of more than 32 SE
  pins has its SE pins split into groups of 32 or fewer, each on a BUFx8 at its
  centroid. A driver below its limit is upsized only where its hold paths keep
  10 ps.
- A new step, 7_eco_electrical, reads the extraction of the route of the
  whole block, buffers what is still over a limit and, if it buffered
  anything, routes the whole block again. A route of the changed nets alone
  beside the kept wires was tried first and did not settle (eco_detailed_route.rst).
- The second round of swaps now reads the electrical step's database.

Run
---

The run used the ninth pass's checkout in /var/cache (its final database, from
a clean clone of 82d9804 by ``make final``), with ab06cb9 pulled in. Only the
ECO stage's scripts changed between the two, so make kept the stage 1 to 6
outputs and ran ``make eco`` from the first round on, on 8 threads.

First round. The swaps repeated the ninth pass's figures exactly (112 clock,
386 in all; setup +16.1 ps, hold +11.2 ps at SS and +0.7 ps at FF). The
buffers then followed::

   ECO: 58 loads of net5799 over the slew limit moved to a new buffer
   ECO: 23 loads of net5836 over the slew limit moved to a new buffer
   ECO: 1 loads of u_selector/_00216_ over the capacitance limit moved to a new buffer
   ECO: 177 scan enable nets over 32 SE pins split into 445 groups
   ECO: 362 hold buffers for 360 endpoints, 0 of them ahead of the endpoint
   ECO: 818 cells added
   ECO: 824 new or resized cells to place

In all: 6 drivers upsized, 6 slew buffers, 5 capacitance buffers (the five
gates above), 445 scan enable buffers and 362 hold buffers. The legalizer
moved no cell more than 7.5 um.

Route of the whole block. Global routing had no overflow (870,560 um against
868,328 um on the ninth pass). The detailed route converged, four minutes
slower than on the ninth pass::

   [INFO DRT-0199]   Number of violations = 23280.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 09:45:42, elapsed time = 01:17:25, memory = 32240.27 (MB), peak = 35054.43 (MB)

Its extraction had no slew miss. One capacitance miss was left, on an AOI21x1
of the same kind that had been under 85% of its limit before::

   ECO electrical: 0 pins over the slew limit, 1 over the capacitance limit
   ECO electrical: 1 loads of u_selector/_00215_ moved to a new buffer beside u_selector/_08768_/Y

Timing in the route's extraction: setup -16.1 ps at SS (TNS -0.44 ns), hold
+2.4 ps at SS and -8.7 ps at FF, against -21.8 ps, +10.7 ps and -2.2 ps on the
ninth pass.

Second route. The electrical step placed the one buffer and routed the block
again, with no overflow in global routing (871,128 um)::

   [INFO DRT-0199]   Number of violations = 22953.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:39:35, elapsed time = 01:08:28, memory = 31344.09 (MB), peak = 34881.21 (MB)
   ECO electrical: 0 pins over a slew or capacitance limit after the route

Setup in its extraction was -25.5 ps at SS (TNS -0.75 ns), hold +4.0 ps at SS
and -0.9 ps at FF, which the second round of swaps then repairs.

Second round. The swaps on the final wires::

   ECO: 37 clock cells swapped to another threshold voltage
   ECO: setup round 1, 80 cells to a faster flavour
   ECO: hold round 1, 36 cells to a slower flavour
   ECO: 1 capture registers of hold paths to a slower flavour, 0 swaps undone
   ECO: slew round 1, 0 drivers of slew misses, 0 to a faster flavour
   ECO: 117 cells swapped to another threshold voltage

=============================  ==============  ===============  =============
stage extraction               setup SS (ps)   hold SS (ps)     hold FF (ps)
=============================  ==============  ===============  =============
final database                 -26.9           -15.9            -9.1
first round, swaps             +16.1           +11.2            +0.7
after the route                -16.1           +2.4             -8.7
after the electrical step      -25.5           +4.0             -0.9
second round (7_eco)           +1.7            +20.3            +8.0
=============================  ==============  ===============  =============

``make eco`` took 3 h 24 min from the first round to the GDS (02:30 to 05:54),
two routes of the whole block among it.

Sign-off
--------

``make -k -j2 signoff`` then built the views and ran the sign-off command and
the own checks (05:54 to 06:33). The command passed 27 checks and failed one
item, the pending row itself::

   FAIL  electrical   13 of 14 items passed, 884 s
           fail pending/*: nothing fails under the pending row avellino_fps:electrical: remove the row
   PASS  slack        36 of 36 items passed, 886 s
   SIGNOFF FAIL avellino_fps (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

=============================  ============================  =============================
figure                         ninth pass                    tenth pass
=============================  ============================  =============================
setup, SS                      +1.76 ps                      +1.72 ps
hold, FF                       +6.3 ps                       +8.0 ps
slew, worst                    0.335 ns, 22 pins over (FF)   0.304 ns, none over (SS)
capacitance, worst             25.14 fF, 1 pin over (FF)     20.22 fF, none over (FF)
port register skew             12.6 ps                       12.5 ps
clock-pin slew, TT             33.3 ps                       37.3 ps
IR drop, VDD and VSS           2.51% and 2.08%               2.52% and 2.08%
placed cells, utilization      79,522, 57.5%                 79,977, 57.7%
wire                           715 mm                        716 mm
=============================  ============================  =============================

The own checks passed on the ECO database: sample latency 4 cycles, four-state
run, scan flush (16 chains, 12,472 flops, 0 wrong), SLVT 19.21%, gated flops
94.04%, held operands (0 toggles), power 7.3% idle and 18.0% at the quarter
load (45.61 mW back to back), and core_clk insertion 315.0 to 427.3 ps (112.4 ps
of skew over all registers).

The electrical row was removed from signoff/pending (c520f8a), and
``make signoff-command`` ran again on the same database (06:35 to 07:04)::

   PASS  electrical   13 of 13 items passed, 938 s
   PASS  slack        36 of 36 items passed, 940 s
   SIGNOFF PASS avellino_fps: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock is not applicable in that build's checkout, which has no copy of the
locked limits beside it; ``signoff run --only lock`` in the working checkout of
da97298 passed (2 of 2 items). The hand-off views were then read back
(``make -C tests check-views``: 6 read-backs pass).

What failed or went unchecked
-----------------------------

- The pass did not start from a clean checkout: the final database is the
  ninth pass's, and the stage 1 to 6 scripts are the same in 82d9804 and
  ab06cb9. A clean ``make signoff`` of ab06cb9 or later has not been run.
- The electrical step found a miss that the margins had not, so the block was
  routed twice. Together the two routes took 2 h 26 min, and the ECO stage
  3 h 24 min. A second route can move other nets over their limits, and the
  step checks and reports that after its extraction, but does not repair it a
  second time.
- The scan enable groups add 445 BUFx8 in SLVT. Shift-mode timing and the scan
  flush passed with them; their leakage is inside the power figures above.
