Fifth pass: the common trunk routed, and the routed tree balanced by ECO
=========================================================================

The fifth pass routes the common-trunk clock tree (f0ea5d2) on the fourth
pass's placement (RTL 5737641) and adds two things to the ECO stage: a
balance of the routed tree by threshold-voltage swaps, and hold swaps with a
target of 8 ps. It also moves the IR analysis to the bump sites that the
block expects and widens the M8 and M9 straps for it.

Why the routed tree drifted
---------------------------

On the fourth pass the tree stage left 28 ps of register skew at SS with
placement wires, and the extracted final database had 104 ps. We compared
each register's clock arrival at the tree stage with the ECO database's
(same tree, extracted wires). The change follows whole subtrees:

::

   +50.5 to +55.7 ps  every leaf of u_selector/child_gclk and u_bucket_manager/child_far_gclk
   -35 to -45 ps      the skid leaves of the load unit and several register leaves

The clock path to ``u_selector/right_far[44]`` shows where. The delay buffer
``clock_delay_1816329`` hangs on ``clknet_1_0_0_core_clk``, a trunk net of
nine sinks and 68 fF over about 120 x 120 um, and its input arrived 61 ps
later once routed:

::

   tree stage   clkbuf_1_0_0_core_clk/Y  1150.1   clock_delay_1816329/Y  1188.9  (38.8)
   routed       clkbuf_1_0_0_core_clk/Y  1130.0   clock_delay_1816329/Y  1230.0  (100.0)

The routed net is 379 um long over a box of 86 x 120 um, and the tree stage
had estimated its wires as a Steiner tree on M5, so its far sinks saw far
more resistance once routed than the balance had allowed for. We did not
compare the two topologies sink by sink. The same tree then put the selector's port registers 54.5 ps from
their mean (sign-off's clocks check) and the load unit's skid registers 58 ps
after the reference register at FF, which is where the hold misses on
``pt_in`` came from.

Balance by threshold voltage
----------------------------

The L, R and SL flavours of a buffer, inverter or clock gate share one
layout, so a swap changes a delay without touching a wire. The ECO stage now
starts with ``balance_clock_flavours`` (flow/eco_clock.tcl). Each round finds,
from the root down, the highest clock cell whose registers all arrive on one
side of the mean and more than 10 ps from it on average, and gives it the next
faster or slower flavour. The round ends with the extracted parasitics read
again, since the resizer estimates a swapped cell's nets.

Tried on the fourth pass's final database (6_final), with the stage's
threshold-voltage swaps after it:

::

   ECO: clock round 1, registers 399.8 to 503.8 ps, mean 440.4 ps, 47 clock cells swapped
   ECO: clock round 2, registers 407.9 to 491.6 ps, mean 439.2 ps, 63 clock cells swapped
   ...
   ECO: clock round 8, registers 429.0 to 458.2 ps, mean 445.3 ps, 5 clock cells swapped
   ECO: 250 clock cells swapped to another threshold voltage

==============================  ================  ==================
Fourth pass, 6_final            ECO of cae7f68    clock balance added
==============================  ================  ==================
register arrival, SS            399.8-503.8 ps    429.0-458.2 ps
setup before data swaps, SS     -42.9 ps          -13.1 ps
setup after data swaps, SS      met               +3.1 ps
port registers over 50 ps       4 of 1,466        0
hold, FF (sign-off)             -15.3 ps, 201     -5.7 ps, 16
hold, SS (sign-off)             -5.6 ps, 2        -2.2 ps, 2
==============================  ================  ==================

The sign-off figures of the right column come from ``signoff run --only
slack,clocks,electrical`` on that database, which passed clocks and failed
slack and electrical (the slew misses on the scan enable's nets, as before). The swap reserves of the stage (20 ps of hold kept by a
setup swap, 40 ps of setup by a hold swap) had been given in ns in a script
whose unit is ps, so they were 1,000 times too small. They are now in ps, and
hold paths are slowed to 8 ps where setup allows, because sign-off's hold at
FF came out 6 ps below the stage's on the skid registers.

Route of the common trunk
-------------------------

The common trunk (f0ea5d2) was built on the fourth pass's placement: setup
-20.2 ps at SS after repair with placement wires, hold +1.7 and +6.4 ps at SS
and FF, 1,531 hold buffers. Global routing and its repair ended at -63.0 ps
(TNS -22.3 ns) at SS with global-route parasitics, against -39.9 ps on the
fourth pass. The repair itself reached -14.1 ps, so most of the loss came when
the repaired nets were routed again and the estimate was read from their
global routes.

The first detailed route was stopped by the kernel's out-of-memory killer in
its second iteration: a trial ECO's extraction (14 GB) ran beside the router
(35 GB) on the 47 GB machine. The route stage is therefore split in two make
targets, the global route with its repair (flow/5_1_global.tcl, which writes
5_1_global.odb) and the detailed route with fill (flow/5_2_detail.tcl). A
restart from 5_1_global.odb read no guides, since the database does not keep
them, so the detailed stage first routes the repaired netlist globally again
(no overflow, 866 mm, 76 s), and then in detail:

::

   [INFO DRT-0199]   Number of violations = 23423.     (first iteration)
   [INFO DRT-0199]   Number of violations = 0.         (seventh iteration)
   [INFO DRT-0267] cpu time = 11:04:10, elapsed time = 01:27:15, memory = 28620.13 (MB), peak = 32714.28 (MB)

The final database missed setup by 66.2 ps at SS (TNS -18.0 ns) and hold by
5.1 ps at FF in the flow's extraction. The register arrivals at SS spread over
384.8 to 442.7 ps (58 ps, against 104 ps on the fourth pass).

ECO of the fifth pass
---------------------

The ECO stage of 1f9d070 on that database:

::

   ECO: clock round 1, registers 384.8 to 442.7 ps, mean 416.3 ps, 74 clock cells swapped
   ECO: clock round 5, registers 403.0 to 427.1 ps, mean 416.6 ps, 0 clock cells swapped
   ECO: setup round 1, 694 cells to a faster flavour
   ECO: skew round 1, 3 leaves behind setup misses, 3 clock cells slowed
   ECO: skew round 2, 1 leaves behind setup misses, 1 clock cells slowed
   ECO: 727 cells swapped to another threshold voltage
   slow  setup WNS      0.1 ps  TNS        0.0 ps  hold WNS     11.6 ps
   fast  setup WNS    111.6 ps  TNS        0.0 ps  hold WNS     -2.5 ps

The clock balance alone gave little setup here (-66.2 to -62.8 ps), because
the worst paths were not between subtrees. They run from ``pt_in_tvalid``
through about 340 ps of buffers that spread it to some 500 register inputs
of the load unit, into ``beat_rec`` behind the cloned beat gate, whose leaves
arrived about 20 ps before the mean. Their cells were already SLVT, so the
skew step gave those leaves a slower flavour (-16.1 to -0.5 ps), and the data
swaps did the rest.

Sign-off of the fifth pass's ECO database
-----------------------------------------

``signoff run signoff/avellino_fps.toml -j 4 -D layout=7_eco`` on that
database, with the old grid (1.6 um straps on M8 and M9) fed at the bump sites:

==========================  ==========================================================
check                       result
==========================  ==========================================================
lock, size, design          pass
structure, equiv            pass
crossings, lvs, placement   pass
bench, coverage, grid       pass
power, parasitics, corners  pass
macros                      pass
antenna, frozen, rebuilt    not applicable
slack                       open: setup met in both modes at every corner; hold
                            -2.45 ps at FF on 2 endpoints
                            (``u_bucket_manager/cfg_right_num[4]`` to
                            ``u_table_lo/u_macro/addr_in[4]``)
electrical                  open: slew over 0.32 ns on 51 SE pins at SS and TT and
                            66 at FF (worst ``u_splitter/g_side[*].held[39]`` SE,
                            0.3568 ns at SS); capacitance 27.3 and 24.8 fF against
                            23.04 fF on two selector gates
ir                          fail, as expected on the old grid fed at the bumps
==========================  ==========================================================

The machine that held the run was replaced before we had read the verdicts of
clocks, drc, routing, gatesim, mutants, rtl and sdc, and the run's folder went
with it, so those checks have no figure for this pass.

Our own checks on the same netlist (tests/clocks, tests/shares): 12,301
core_clk registers with insertion 403.0 to 427.6 ps and 24.6 ps of skew at SS,
macros 407.1 to 429.7 ps, 3.8 ps of skew on cfg_clk; 78,701 cells at 57.4%
utilization. The power, held-operand and view scripts were not run on this pass.

What stays open
---------------

- The scan enable's SE pins. The flow's timing reads scan_en under the func
  SDC's case analysis, so neither the route stage's checks nor the ECO's slew
  repair report these pins. The global-route stage now gives SE pins over
  0.19 ns on its estimates a buffer of their own.
- The two hold misses into the table's address at FF. Their cells were already
  the slowest flavour, so the ECO's swaps left them; a hold buffer needs the
  ECO's buffer phase, whose route has not converged (eco_detailed_route.rst).
- The wider straps of the grid (689a184) and the clock balance restored in
  66f811b were not in this build.
