ECO on the routed database
==========================

The ECO stage repairs the final database's last timing misses. It first swaps
threshold voltages, which keeps every wire, and what the swaps leave is repaired
with new or larger cells. Until the ninth pass only the nets whose pins changed
were routed again, with every other wire held, and most of this record is about
that form. Since the ninth pass the stage runs in three steps: a first round of
swaps and buffers (flow/7_eco.tcl with ``ECO_BUFFERS=1``), a route of the whole
block from its placement when cells were added (flow/7_eco_route.tcl), and a
second round of swaps alone on the new wires (see "A route of the whole block"
below).

Why the router swept the whole die
----------------------------------

The earlier buffer phase removed the wires of the changed nets, closed the
incremental global route, cleared the guides of every other net and ran the
detailed router on the whole block. Track assignment then saw 237 wires only, but
the router reads every regular net's wires as its own first route, and its first
passes open a routing window over every part of the die, check every wire in it
and rip up those near a marker. On 58 changed nets that took 45 minutes on 4
threads and about 27 GB, and ended unconverged with 598 markers. Clearing a net's
guides does not take it out of the router's hands. A special net is left alone.

The routing session
-------------------

The stage writes the placed database as a DEF (7_eco_route.def) and routes the
changed nets in a second OpenROAD session that it starts itself (ECO_STEP=route):

- The session reads the DEF rather than the database, as sign-off's closing
  notes advise (ECOs).
- Every other signal net is made special, and each of its shapes becomes a
  special wire box: segments and vias from the wire's path walk, and the router's
  patches (RECTs), which the walk leaves out, from the wire's opcodes (about
  140,000 patches on the fourth pass).
- A net whose M1 or M2 shapes reach over a new or moved cell is routed again with
  the changed nets. Held there, its shapes would keep the cell's pins from the
  router (see the second run below).
- Global and detailed routing then run as usual. The detailed route ends with its
  first pass over stubborn tiles (-droute_end_iter 6), and a marker left stops
  the stage.
- Each routed wire goes back to the stage's own database as the list of its wire
  encoder's steps, and its length in words is checked there. A round trip of four
  nets (patches, an end extension and a non-default rule among them) gave the
  same opcodes and data word for word.

Buffers without the resizer
---------------------------

Once the extracted parasitics are read, the resizer refuses every edit with
EST-0104 (inconsistent parasitics state). This held for repair_timing and
insert_buffer alike, with the incremental global route open or not, and with
either source set by est::set_parasitics_src. The stage therefore adds its cells through the database,
each one decided on the extracted timing before any edit:

- A slew driver is upsized as before, with the extraction read again after each
  round. Where the driver already has the largest drive, a BUFx8 placed among the
  pins over the limit takes them over.
- Each hold endpoint under 5 ps gets one BUFx2 in RVT for every 10 ps that it
  lacks. The chain goes on the input pin nearest the endpoint, on its worst hold
  path, whose setup slack stays above 5 ps after 30 ps a buffer.
- The port budgets count from the register nearest the mean clock arrival.
  Sign-off picks that register at each corner alone, and the stage for both
  corners at once, so sign-off read hold from the point and scan ports 7 to 10 ps
  worse (``right_far[44]`` SI at FF: -8.2 ps in the stage, -15.3 ps in sign-off).
  The hold buffers are chosen with the SDC's minimum input delays 10 ps earlier.
- Every unchanged cell is locked while the new and resized cells are legalised.

A split net keeps its extracted network in the timer, which then misreads it, so
the stage's figures after the edits come only from its extraction at the end.
The SPEF is read with -reduce: each full read kept 0.65 GB more (the session
reached 9 GB), a reduced read 0.17 GB, with the same slacks and slew report.

Runs on the fourth pass
-----------------------

All runs start from the fourth pass's final database (build/pass4/6_final.odb
and its SPEF) in build/eco_dev, on cores 8 to 11 with 4 threads. The threshold
voltage swaps gave the same result in every run: 672 swaps, then setup +2.1 ps
and hold +4.8 ps at SS and hold -8.2 ps at FF, with 44 slew and capacitance
misses.

The routing session was first tried on a copy of the final database with the
wires of 24 nets removed (one net in 3,000 with two to six pins): 82,778 nets
held with 143,267 patches in 56 s, then the router's own lines::

   [INFO DRT-0267] ... elapsed time = 00:00:44, memory = 3076.66 (MB), peak = 3159.37 (MB)
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0267] ... elapsed time = 00:01:34, memory = 6872.19 (MB), peak = 7423.12 (MB)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 00:13:31, elapsed time = 00:03:36, memory = 7112.73 (MB), peak = 7730.93 (MB)

The session took 5:46 and 7.9 GB in all. That copy still had its filler cells.

The stage then ran three times on the fourth pass:

===========================  =============  =============  ===============
                             first          second         third
===========================  =============  =============  ===============
hold buffers (endpoints)     545 (453)      613 (497)      613 (497)
slew buffers                 2              2              2
cells added, resized         547, 1         615, 1         615, 1
changed nets                 1,007          1,119          1,119
nets over moved cells        held           held           802, routed
markers after pass 0         337            455            2,604
markers at the end           stopped        66             1
router's peak                10.6 GB        25.5 GB        15.8 GB
===========================  =============  =============  ===============

- The first run put every hold chain on the endpoint's own pin, and left 47
  load unit endpoints (``skid_rec`` D) without buffers for their setup slack.
  Its routing session, run alone from the stage's DEF, was stopped after the
  first pass, since the machine's memory was needed by another route.
- The second run chose the pin on the hold path and left only three SRAM inputs
  (``u_table_lo/u_macro/addr_in[5]``, ``u_table_hi/u_macro/wd_in[248]``,
  ``u_table_lo/u_macro/wd_in[15]``). Its router went from 455 markers to 116,
  106, 74, 66 and 66, and its first pass over stubborn tiles grew the session
  from 10 to 25.5 GB, when it was stopped with 3.9 GB left on the machine.
- The third run also routed every held net whose M1 or M2 shapes reach over a
  new or moved cell (802 nets, 1,921 in all). It held 81,496 nets with 139,003
  patches in 68 s, and global routing gave 22,357 um. The router's own lines::

     [INFO DRT-0267] cpu time = 00:19:18, elapsed time = 00:04:51, memory = 2874.53 (MB), peak = 4579.65 (MB)
     [INFO DRT-0195] Start 0th optimization iteration.
     [INFO DRT-0199]   Number of violations = 2604.
     [INFO DRT-0267] cpu time = 00:28:01, elapsed time = 00:07:15, memory = 14770.55 (MB), peak = 15309.93 (MB)
     [INFO DRT-0199]   Number of violations = 332.
     [INFO DRT-0199]   Number of violations = 202.
     [INFO DRT-0199]   Number of violations = 3.
     [INFO DRT-0199]   Number of violations = 2.
     [INFO DRT-0199]   Number of violations = 2.
     [INFO DRT-0195] Start 6th stubborn tiles iteration.
     [INFO DRT-0199]   Number of violations = 1.
     [INFO DRT-0198] Complete detail routing.
     [INFO DRT-0267] cpu time = 01:07:41, elapsed time = 00:17:42, memory = 14920.36 (MB), peak = 15822.54 (MB)

  The stage took 34 minutes, 24 of them in the routing session, which used
  16.2 GB at most (the stage's own session 4.7 GB). It stopped on the last
  marker, a short on M2 at (40.167, 70.506) between ``out_rec[47]``, which it
  routed, and ``g_datapath[0].u_lane/read_rec[47]``, which it held. The next
  step is to release the held nets that the markers name and route once more.
  A routing session from the third run's DEF with ``read_rec[47]`` released
  also met 2,604 markers in its first pass, and was stopped in its second for
  lack of time.

Markers on held nets, and the seventh pass
------------------------------------------

Each run above ended with a few markers between a routed net and a held one,
which the session cannot move. A session that ends with markers now writes the
held nets that they name (by net, or by the pins of a named cell), and the stage
starts a new session in which those nets keep their wires but are routed with
the changed nets, up to three sessions.

The stage ran with ``ECO_ROUTE=1`` on the seventh pass's final database
(seventh_pass.rst), on cores 8 to 11 with 4 threads, a clean build of 47d69c1
with the ECO stage of a9420fb. After the swaps it had 48 kinds of violation
left, 47 of them SE slew misses of one net::

   ECO: no larger or faster cell than BUFx24_ASAP7_75t_SL for load_slew5864
   ECO: 47 loads of net5799 over the slew limit moved to a new buffer
   ECO: 368 hold buffers for 360 endpoints, 0 of them ahead of the endpoint
   ECO: 730 nets routed again
   ECO: 80000 nets held as special wires with 145741 patches in 51 s, 730 changed nets and 462 nets over new or moved cells to route

The three routing sessions, each with the router's violation count after
every pass::

   session 1: 1411, 219, 109, 10, 6, 6, 6      6 markers, 4 held nets named
   session 2: 1420, 179, 94, 12, 12, 3, 3      3 markers, 1 held net named
   session 3: 1417, 171, 91, 9, 9, 0           no marker
   [INFO DRT-0267] cpu time = 00:41:39, elapsed time = 00:11:13, memory = 11330.63 (MB), peak = 12271.69 (MB)
   ECO: 1195 routed wires written back

The markers of the first session were shorts and end-of-line spacing on M2
between routed and held nets (``u_load_unit/_05380_`` and ``net2407``,
``sel_rec[120]`` and ``u_selector/_05324_``), and those of the second lay on
M4 between ``sel_rec[120]`` and the held ``g_datapath[1].u_lane/_0106_``. Each
session took 11 to 12 minutes in the router and 14.5 GB at most, and the stage
63 minutes in all. Its own extraction at the end:

========  ==============  ==============  ==============
corner    final database  after swaps     after buffers
========  ==============  ==============  ==============
SS setup  -27.0 ps        +16.1 ps        +16.0 ps
SS hold   -15.9 ps        -2.1 ps         +19.0 ps
FF setup  +181.1 ps       +181.2 ps       +180.7 ps
FF hold   -9.1 ps         -5.0 ps         +8.1 ps
========  ==============  ==============  ==============

Sign-off of that database (``signoff run ... -D layout=7_eco``, in the build
of the ECO run) ended::

   SIGNOFF FAIL avellino_fps (not signed off): 23 passed; failed: routing, drc, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

It passed LVS, IR, clocks, bench, gate-level bench and every timing item: setup
and hold are met in both modes at every corner, and the 47 SE slew misses are
gone. The slack check failed only because signoff/pending still held the
sixth pass's setup row, under which nothing failed. Every own check passed on
it too (scan flush, shares, held operands, power at 7.2% and 17.9%, clocks).
Three checks failed on the layout:

- routing: 134 corner-spacing markers, 44 on M2, 89 on M3 and 1 on M4, all in
  the load unit's area, where most of the 368 hold buffers went::

     Corner Spacing/M2: net5918 and u_load_unit/_01512_ at 7.513 73.071 um
     Corner Spacing/M3: clknet_1_1__leaf_u_load_unit/part_clk and net10216 at 48.663 99.245 um

  In 130 of them one net is a wire that the session routed and the other a
  net that it held, and no pair has two routed nets. The router therefore
  keeps its corner spacing only among the nets it routes, not against the
  held nets' special wires, and reports no marker. The other 4 name no net of
  the session by its database name and were not traced.
- drc: the kit's deck found the same fault as corner-to-corner spacing,
  M2.S.6 (18 markers) and M3.S.6 (48), in the 108 of 540 windows that it ran
  on.
- electrical: ``u_selector/_08700_/Y`` at 23.15 fF against 23.04 fF at FF, as
  on the swaps-only database. Its net was not routed again. The stage, which
  times the slow and fast corners in one session, listed only ``load_slew5864``
  among the slew and capacitance misses (``ECO: slew round 1, 1 drivers``),
  so this pin was never repaired; sign-off, one corner at a time, sees it.
  In probes on that database, ``report_check_types -max_capacitance`` listed
  the pin (23.15 fF) with the fast corner alone and the SPEF read in full, and
  did not list it with the SPEF read with ``-reduce``, as the stage reads it,
  nor with both corners loaded and the SPEF read in full for each.

So the buffer phase's route still needs ``ECO_ROUTE=1`` and is not part of
``make signoff``. The session must check the routed nets against the held
ones (or hold them in a form that the router checks), and the stage must find
the capacitance misses of each corner.

The stage's timing figures on the extraction of the fourth pass's final
database, from its reports (7_eco_before.txt and 7_eco_vt_swaps.txt):

========  ==============  ==============  ==============
corner    before swaps    after swaps     after buffers
========  ==============  ==============  ==============
SS setup  -42.9 ps        +2.1 ps         not extracted
SS hold   -4.1 ps         +4.8 ps         not extracted
FF setup  +170.2 ps       +170.2 ps       not extracted
FF hold   -11.6 ps        -8.2 ps         not extracted
========  ==============  ==============  ==============

Corner spacing against held nets
--------------------------------

The router's own check (``drt::check_drc``) finds the corner spacing faults
when it runs on a database in which every net is regular. On the whole die it
took 185 s and 37.6 GB on 7 threads, and on a 40 um tile about 10 s and 6 GB on
4 threads. On the swaps-only ECO database, which sign-off passed, it reports 979
markers, 67 of them corner spacing, where the kit's deck and sign-off see none.
On the buffered database of the seventh pass it reports 1,136, 201 of them
corner spacing. The 134 more are the sign-off command's count, at the same
places. A marker at the same type, layer and box as on the final database is
therefore not counted.

The stage now checks its own route in that way and routes again what it broke:

- After the routing session, the stage writes a copy of its database and runs
  the check, in an OpenROAD session of its own (ECO_STEP=check), on every 40 um
  tile that a routed wire comes within 1 um of. The final database is checked on
  the same tiles once.
- Each corner spacing marker that the final database does not have names the
  routed net (or, where it names none, every net of the marker). Those nets
  lose their wires and go to a new routing session, in which every other wire
  is held. A routing blockage covers the marker and 20 nm around it, the rule's
  spacing on M2 and M3, in that session and every later one, so that the router
  cannot draw the same corner again.
- Up to five checks run, and a marker left after the fifth stops the stage.

Without the blockage, the loop did not settle fast enough. On the seventh
pass's buffered database, the first check found 135 new corner spacing markers
on 226 nets. Routing both nets of each marker again took two routing sessions
of about 6 minutes (6 markers and one held net named in the first, none in the
second), and the second check still found 77 markers on 130 nets, in 26 tiles,
since the held nets that it released met new held neighbours.

The stage also reads the slew and capacitance misses one corner at a time
(``report_check_types -max_count 2000 -corner``), which lists
``u_selector/_08700_/Y`` at 23.15 fF against 23.04 fF at FF. The violator count
of both corners together had left it out.

The check loop in the eighth pass
---------------------------------

``make signoff`` ran the stage of 6e5f091 on the eighth pass's final database
(eighth_pass.rst), on 8 threads. The swaps and the buffer phase did what they
did on the seventh pass, and the capacitance miss now took a buffer::

   ECO: no larger or faster cell than AOI21x1_ASAP7_75t_SL for u_selector/_08700_
   ECO: 47 loads of net5799 over the slew limit moved to a new buffer
   ECO: 1 loads of u_selector/_00249_ over the capacitance limit moved to a new buffer
   ECO: 368 hold buffers for 360 endpoints, 0 of them ahead of the endpoint
   ECO: 732 nets routed again

The routing sessions ended as before (6 markers, then 3, then none, 1,200 wires
written back), and the first check then found what sign-off had found on the
seventh pass::

   ECO: 27 tiles checked, 935 markers, 136 new corner spacing markers on 103 nets

The markers lay on M2 (44), M3 (91) and M4 (1). The check of the 27 tiles took
about 5 minutes on each database. The 103 nets were routed again
with a blockage on each marker, in three sessions::

   session 1: 815, 125, 119, 34, 32, 32, 31     9 markers, and 22 against blockages
   session 2: ..., 33, 33, 32                   4 markers, and 28 against blockages
   session 3: ..., 33, 33, 32                   4 markers, and 28 against blockages
   ECO: 4 router markers left, 0 held nets named by them

The four markers left lie between two nets of the session, a short on M2
between ``u_load_unit/_01408_`` and ``u_load_unit/net2402`` and end-of-line
keep-out between ``u_load_unit/_06050_`` and ``_06105_``, all in the load
unit's corner where most hold buffers went. The router could not clear them in
six passes beside the blockages, so the stage stopped, 1 h 30 min after it
started, and ``make signoff`` built no ECO database. The markers against the
blockages (18 end-of-line keep-out, 10 shorts) are where a routed net had to
cross a blocked gap, mostly next to a pin.

The blockage therefore trades corner spacing for congestion in exactly the
corner where the buffers sit, and neither form of the loop (both nets again,
or the routed net beside a blockage) settles within the stage's sessions. The
remaining form is the one sign-off's closing notes give for ASAP7: after the
buffers, destroy every signal wire, keep the guides and run the detailed router
on the whole block, which then checks every net against every other. On this
block that costs a full detailed route (68 minutes and 33 GB on the eighth
pass) and has not been run.

A route of the whole block
--------------------------

Since b1e2ad4 the stage runs in three make steps, each with its own database:

- ``7_eco_edit``: the swaps and the buffers on the final database, with every
  unchanged cell locked while the new ones are legalised, and no route.
- ``7_eco_route``: where cells were added or moved, every signal wire is
  removed and the block is routed from its placement with the route stage's
  own settings, so that the router checks every net against every other. The
  fillers go back afterwards, and the database is extracted.
- ``7_eco``: the swaps alone on the new wires, which keep every wire.

The route stage's scripts for the held wires, the corner spacing check and the
blockages were removed with it. On the ninth pass (ninth_pass.rst) the route
converged as the route stage's did::

   [INFO DRT-0199]   Number of violations = 23701.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 09:18:04, elapsed time = 01:13:53, memory = 28880.84 (MB), peak = 34771.75 (MB)

Sign-off found no DRC or routing violation on the result, and met setup and
hold in both modes at every corner. The new wires took the first round's setup
from +16.1 ps to -21.8 ps at SS, more than the 7 ps that sign-off's closing
notes report for a smaller block, and the second round's swaps brought it back
to +1.8 ps. The slew and capacitance misses that the buffers were given were
all repaired, but the new route made two others, 22 SE pins of the load unit at
FF and one AOI21x1 over its capacitance limit, which only a further buffer
round could repair.

Since the fifteenth pass (fifteenth_pass.rst) both routes of the block keep
the global-route guides of every net that no new or moved cell touches, and
only the changed nets take the guides of a new global route. A new global
route of every net had moved untouched nets by up to 14 fF and cost the
fourteenth pass 73 ps at SS; with the guides kept, the route ended at -9.8 ps
from the first round's -3.0 ps, in the same hour of detailed routing.

A route of the changed nets without their neighbours' guides
-------------------------------------------------------------

On the tenth pass a step was tried after the route of the whole block that
buffers the misses of the new wires and routes only their nets. It ran on the
ninth pass's databases in build/flow of that pass's checkout, on 8 threads. A
global route gave every net its guides, and then every net kept its wires and
lost its guides except the changed nets and the nets of up to eight pins with a
cell within 3 um of a new buffer (506 and 789 nets in two runs). Track
assignment then saw only those nets (2,146 vertical wires against 386,150 with
every guide kept), but the router's first pass still opened its windows over the
whole die, and the markers grew as it went::

   Completing 30% with 614 violations.
   Completing 60% with 1177 violations.
   Completing 100% with 1133 violations.
   [INFO DRT-0199]   Number of violations = 1141.
   Viol/Layer          M1     M2     M3     V5
   Metal Spacing      701    429      0      0
   [ERROR DRT-1231] Pin g_datapath\[1\].u_lane/g_distance\[0\].u_distance/out_rec\[73\]$_DFF_P_/SE does not have access point

The first run, on the swapped database, was stopped at 90% of the first pass
with 1,068 markers; the second, on the route of the whole block before any swap,
ended as above 17 minutes in. Both had three or fewer new buffers, so the
markers do not come from the edit. The stage's electrical step therefore routes
the whole block again when it has anything to repair (tenth_pass.rst).

What failed or went unchecked
-----------------------------

- The route of the whole block repaired the misses that it was given and left
  two others (above), so the electrical check is still open after the three
  forms of the stage. The cause lies in the global-route stage's repair on
  estimated wires, whose margins these nets exceed (ninth_pass.rst).
- Until the seventh pass no run had given a database. The seventh pass's
  route converged, but sign-off found 134 corner-spacing markers on it, and the
  kit's deck 66 in the windows it ran (above). On the eighth pass the check
  loop found them again and did not settle, so on that pass the buffer phase
  ran only with ``ECO_BUFFERS=1``, and ``make signoff`` built the ECO database
  from the swaps alone. The third run on the fourth pass was made
  before that gate was put back. On the fourth pass's runs, sign-off was not
  run on a buffered database.
- The seventh pass's buffered database was not given hand-off views, and its
  sign-off run wrote its figures only into that build's copy of the record.
- The default path now reads the SPEF with -reduce and no longer opens an
  incremental global route. With the clock balance and useful skew of the
  current stage it ran to its end on the fourth pass without ECO_ROUTE (19
  minutes, 5.7 GB): setup +3.1 ps and hold +15.3 ps at SS, hold +1.1 ps at FF in
  its own extraction, and 43 slew and capacitance misses left for the buffer
  phase. Sign-off was not run on that database.
- The routing session needs 10 to 15 GB on this block, and its passes over
  stubborn tiles more than 25 GB. Every session after the child test waited for,
  or was stopped by, the memory of a full route on the same machine.
- With the resizer out, setup is no longer repaired after the swaps, and the
  three SRAM inputs above keep their hold misses if sign-off sees them.
- The hold buffers' count (10 ps a buffer at FF) and the setup reserve (30 ps a
  buffer at SS) are estimates that only the extraction at the end can confirm.
  On the seventh pass, sign-off met hold and setup after them.
