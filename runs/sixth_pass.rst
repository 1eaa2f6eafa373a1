Sixth pass: scan enable loads at global route, and a full rebuild
=================================================================

The sixth pass rebuilds the block from a clean checkout with an empty build
folder (``make signoff``), with the grid of 689a184 (M8 straps of 2.0 um, M9 of
4.0 um, IR fed at the bump sites), the common trunk, the route stage split in
two, and the ECO stage with clock balance, useful skew and the hold target in
ps. It adds one change at global route and one in the ECO stage, both from the
fifth pass's sign-off.

Scan enable loads at global route
---------------------------------

Sign-off of the fifth pass found 51 SE pins over the slew limit at SS (66 at
FF), up to 0.357 ns against 0.32 ns, all on scan enable nets into the splitter
and the load unit. The route stage had repaired them with 30% margin on
global-route estimates, so these nets came out more than 30% slower once
extracted. The flow could not see them afterwards: the func SDC holds
``scan_en`` at 0, and the timer does not report slew on a constant net.

The global-route stage now releases the case analysis once the repairs are
done, and moves the SE loads that read over 0.19 ns on the estimates to a
buffer (BUFx8, LVT) of their own at their centroid, in up to three rounds.
The ECO stage counts SE pins among its slew misses in the same way.

Two attempts failed before the stage ran:

- With the buffers added before ``global_route -start_incremental``, the
  legalizer's move of a new buffer crashed the router's callback::

     Signal 11 received
      2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
      3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
      5# dpl::Opendp::updateDbInstLocations()

  The resizer's ``insert_buffer`` instead stopped in its own legalizer
  (signal 8 in ``dpl::Opendp::pointOffMacro``). Added inside the incremental
  route, the buffers went through; on the tree stage's database, 109 nets were
  over 0.19 ns, 25 after one round and 1 after two (134 buffers).
- Placed ahead of timing repair, the buffers stopped the next
  ``repair_timing`` with ``[ERROR EST-0104] inconsistent parasitics state``,
  since the resizer does not track nets that the database made. The buffers
  now come after the last repair. That run had added 81 buffers in three
  rounds (78, 3 and 0 nets over 0.19 ns).

The run that landed added 58 buffers in one round (58 nets over 0.19 ns,
none after), and ended global route with setup at -45.7 ps (TNS -10.2 ns) at SS
and hold at +14.8 and +6.7 ps at SS and FF, against -63.0 ps (TNS -22.3 ns) on
the fifth pass. The electrical repair that now follows timing repair is the only
other change before this point, so we take the gain to come from it, without
having separated the two.

Detailed route and final database
---------------------------------

The detailed route converged as on the fifth pass::

   [INFO DRT-0199]   Number of violations = 23739.     (first iteration)
   [INFO DRT-0199]   Number of violations = 0.         (seventh iteration)
   [INFO DRT-0267] cpu time = 08:26:39, elapsed time = 01:07:32, memory = 28764.25 (MB), peak = 32525.70 (MB)

The final database (6_final) missed setup by 65.1 ps at SS (TNS -25.0 ns) and
hold by 5.1 ps at SS and 5.0 ps at FF in the flow's extraction, about as the
fifth pass did (-66.2 ps). The 19 ps gained at global route did not survive
the detailed route.

ECO
---

::

   ECO: clock round 1, registers 383.5 to 440.0 ps, mean 414.1 ps, 74 clock cells swapped
   ECO: clock round 5, registers 404.3 to 424.8 ps, mean 414.7 ps, 0 clock cells swapped
   ECO: setup round 1, 891 cells to a faster flavour
   ECO: skew round 1, 1 leaves behind setup misses, 1 clock cells slowed
   ECO: hold round 1, 13 cells to a slower flavour
   ECO: hold skew round 1, 1 leaves launching hold misses, 0 clock cells slowed
   slow  setup WNS    -32.5 ps  TNS      -74.0 ps  hold WNS      7.8 ps
   fast  setup WNS    156.0 ps  TNS        0.0 ps  hold WNS     -1.8 ps

Three setup misses are left, all on the enables of the store unit's entry
gates (``u_store_unit/g_entry[0,2,3].u_entry_gate.u_icg/ENA``, -32.5, -25.3
and -16.3 ps), from lane 1's ``out_row`` through the splitter. Every cell on
the path is already SLVT. The cause is where the gates sit in the tree: gates 0,
2 and 3 hang on the leaf nets ``clknet_leaf_17/18_core_clk`` and are clocked at
219 ps, while their registers and the launching ``out_row`` arrive at about 420
ps, so the enable path has 200 ps less than a register-to-register path. Gate 1
has a chain of delay buffers ahead of its clock pin and meets (+0.5 ps).

Neither skew step can help. The gate clocks its whole branch, so the capture
side cannot move. On the launch side, the 12 registers below ``out_row``'s
delay chain launch hold paths with 15.4 to 18.0 ps of slack at FF, so that
clock can come at most about 10 ps earlier without hold buffers. A fix needs
the tree stage to put the entry gates behind the delay that their registers'
branch has, or the enable to be built a stage earlier in the store unit; both
need a new tree or RTL, and so a new route.

Sign-off of the first ECO database
----------------------------------

``make signoff`` in one build folder, whose checkout was brought forward
between stages (synthesis to the tree stage at 69a8558, the global route at
fa98335, the detailed route, final stage and ECO at 00083fa; each commit in
between changes no script of a stage that had already run), ended ``SIGNOFF
FAIL`` after 2 h 25 min from the global route's restart, with 24 checks
passing:

- slack: setup -32.5 ps on the three gate enables above; hold -1.8 ps at FF on
  2 endpoints into ``u_table_lo/u_macro/addr_in[7]``;
- electrical: one pin, ``u_selector/_07142_/B`` at 0.3244 ns against 0.32 ns at
  SS in both modes, against 51 to 66 SE pins on the fifth pass. Capacitance
  passed;
- ir: passed its items (2.53% on ``VDD`` and 2.07% on ``VSS`` at the bump
  sites), and failed only because signoff/pending still held a row for it;
- record: the setup figure had moved from the one in runs/signoff.csv.

Since the command failed, make stopped before the project's own checks.

Two more swap steps
-------------------

Both misses left in slew and hold had a swap that keeps the layout:

- the driver of the slow input, ``u_load_unit/_09360_`` (OA21x2, RVT, driving
  ``first_rec[58]`` across the die to the selector), takes LVT. Slew misses
  now give their driver a faster flavour where the driver keeps 10 ps of hold;
- the hold step may now slow the launching register too (SDFHx1 from LVT to
  RVT), where its paths keep the 40 ps setup reserve. It had left registers
  out.

Tried on the first ECO database, the two took the slew miss away and hold at FF
from -1.8 to +0.9 ps with setup unchanged. The ECO stage was then run again
from the same final database (8e2c4ef)::

   ECO: hold round 1, 68 cells to a slower flavour
   ECO: slew round 1, 1 drivers of slew misses, 1 to a faster flavour
   ECO: 980 cells swapped to another threshold voltage
   slow  setup WNS    -32.5 ps  TNS      -74.0 ps  hold WNS      7.8 ps
   fast  setup WNS    156.0 ps  TNS        0.0 ps  hold WNS     -1.0 ps

In the full stage the hold swaps follow the setup swaps, and left one scan
input (``u_store_unit/spare[95]`` SI, -0.96 ps at FF) that the trial had fixed.

Sign-off of the second ECO database
-----------------------------------

``signoff run signoff/avellino_fps.toml -j 8 -D layout=7_eco --record`` on the
ECO database of 8e2c4ef ended::

   SIGNOFF OPEN avellino_fps (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

==============================  ===================  ===================
sixth pass                      ECO of 00083fa       ECO of 8e2c4ef
==============================  ===================  ===================
setup, SS                       -32.5 ps, 3 ends     -32.5 ps, 3 ends
hold, FF                        -1.8 ps, 2 ends      +0.05 ps
slew over the limit             1 pin                none
IR drop, VDD and VSS            2.53%, 2.07%         2.53%, 2.07%
port register skew, SS          not read             12.5 ps
clock-pin slew, TT              not read             34.4 ps
==============================  ===================  ===================

The lock check was not applicable in the build's clone, which has no copy of
the lock beside it; CI compares the lock. The hold margin at FF is 0.05 ps, so
any change to the database can turn it.

The own checks on the same database (``make -k signoff-checks``, then
``make -C tests check-views``) all passed: sample latency 4 cycles, four-state
run, 16 chains flushed with 12,472 flops and no wrong bit, SLVT 19.2% and
gated flops 94.0%, held operands with no toggle, idle 7.3% and quarter load
17.9% of 45.5 mW, core_clk insertion 404.3 to 425.5 ps (21.2 ps of skew) over
12,301 registers, 78,830 cells at 57.4%, and the views read back 6 times.

Next step for the setup miss
----------------------------

The tree stage's balance puts each delay chain as high as every group below it
allows. A trace of the leaf nets on the ECO database (SS, arrivals in ps at
each input pin) shows where it went:

::

   u_store_unit/g_entry[0].u_entry_gate.u_icg/CLK         249.5   on clknet_leaf_18_core_clk
   -> clkbuf_0_u_store_unit/g_entry[0].entry_gclk/A       280.1
   -> clkbuf_2_3__f_u_store_unit/g_entry[0].entry_gclk/A  317.6
   -> clock_delay_7326952/A                               359.7   balance delay, below the gate
   -> clkbuf_leaf_19_u_store_unit/g_entry[0].entry_gclk/A 387.4
   -> u_store_unit/g_entry[0].entry[309]$_DFF_P_/CLK      419.9
   u_store_unit/clock_delay_4316651/A                     244.0   on clknet_leaf_17_core_clk
   -> u_store_unit/g_entry[1].u_entry_gate.u_icg/CLK      270.5   balance delay above gate 1

Gates 0, 2 and 3 have their balance delay (one BUFx2, 28 to 42 ps with its
wire) below the gate, and gate 1 above it, which is why gate 1 meets. The rest
of the 170 ps from gate to register is the gated branch's own three levels of
buffers. Putting the balance delay of every gate above the gate, where the
gate's branch allows it, would move these three enables' capture edge by
about that buffer's delay, which is close to the 32.5 ps missed; a gate nearer
its registers (a shallower gated branch) would give more. Both need a new tree
and route, which this session had no time for.

What failed or went unchecked
-----------------------------

- Setup misses by 32.5 ps on three clock gate enables. Neither skew nor swaps
  can reach it, and no new tree or route was run for it in this pass.
- ``make signoff`` as one command did not run to its end: it stopped at the
  first ECO database's sign-off, and the ECO, views, sign-off and own checks
  of the second ran as separate commands from the same build folder.
- The ECO stage's buffer phase (``ECO_ROUTE=1``) was not run.
