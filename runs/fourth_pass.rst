Fourth pass: closure of the second routed database's misses
============================================================

The fourth pass takes each miss of the second routed database (RTL e901374,
flow of 85ac045, SIGNOFF OPEN) to its cause. It rebuilds the block from three
RTL changes (f244b01, 03e8b88, 5737641), the third clock tree (3be0b44) and
the fixed outline, and it ends in the ECO stage.

Setup: where the misses started
-------------------------------

Sign-off's setup report on the second database gave 161 failing endpoints at
SS. Grouped by start point:

::

   81 g_datapath[].u_lane/out_side$_SDFFE_PN0N_/QN
   62 u_core_reset_sync.rst_n$_DFF_P_/QN
   10 g_datapath[].u_lane/g_distance[].u_distance/out_rec[]$_DFF_P_/QN
    6 u_splitter/fresh$_SDFFE_PP1P_/QN
    2 u_load_unit/skid_valid$_SDFF_PN0_/QN

- Reset. One flop, ``u_core_reset_sync.rst_n``, drove every resettable
  register of the core through about twelve buffers across the die (0.85 ns
  of the 1.0 ns path to lane 0's ``read_side[0]``, -42.3 ps). Each unit now
  takes a registered copy of the synchronized reset, kept apart in synthesis
  by ``(* keep_hierarchy *)`` on ``fps_register_copy`` and placed among the
  unit's registers (f244b01). Every unit enters and leaves reset on the same
  edge, one cycle later than before; doc/interface.rst gives the new latency
  and the bench's reset check allows for it.
- Load unit. The path from ``skid_valid`` to ``beat_bad`` (-22.2 ps) spent
  0.6 ns on five levels of buffers that spread the skid/port select to about
  600 register inputs, and 0.11 ns on the tkeep decode at its end. Decoding
  tkeep one stage later would have saved the smaller part, so each record
  group and the beat's control now take a copy of ``skid_valid`` of their own
  (03e8b88). The placement of that RTL then showed 165 of 321 failing
  endpoints behind ``load_left``, whose 17-bit zero test led into the row
  assembly (-35.2 ps at ``part_rec[173]``); that test is now a register,
  ``load_high`` (5737641).
- Lane output to output queue. The path from lane 2's ``out_side`` to an
  output queue entry (-17.3 ps) launched at 441 ps and captured at 365 ps: 76
  ps of the tree's skew ran against it. This group was left to the tree.

Hold and slew
-------------

- The hold miss (``scan_in[10]`` to a splitter register's SI, -8.3 ps at SS)
  had its input budget counted from a store unit register clocked at 366 ps,
  while the splitter register was clocked at 468 ps. The flow's hold repair
  had 10 ps to spare with the global-route estimate, and the extraction moved
  the two clock arrivals apart by more. The third tree cuts the spread of the
  registers' arrivals, and the ECO stage repairs hold again on the extracted
  wires of the final database, in both corners.
- All 21 slew misses at FF were on one net, the reset synchronizer's fanout
  (``wire5213``, a BUFx24 driving 167 pins of the bucket manager), which the
  reset copies removed. The flow's repair reads the slew limit of both loaded
  corners, but on estimated wires; the ECO stage now checks the extracted
  slews of both corners before the database is written.

Clock tree
----------

The third tree (3be0b44, runs/third_clock_tree.rst) was built on the
placement of 5737641. At the tree stage, with placement wires at SS, the
12,301 register clock pins lay within 433 to 461 ps (max rise), and setup after
repair was -22.0 ps on one endpoint, ``u_load_unit/pt_in_tready``, with 3,378
hold buffers.

On the routed database the clock-pin slew at TT is met (sign-off's
``clocks`` passes its slew items), and 4 of 1,466 port registers stand more
than 50 ps from their mean (54.5 ps, ``u_selector/right_far[44]``), against 8
of 1,461 before.

The tree has one flaw that sign-off shows at once. The tool gives the clock
gates a tree of their own, and the ungated registers another, and the two part
at the clock port. The SDC's 5% derates then open the early and late
arrivals of a register 50 to 60 ps apart, and on a path from an ungated
register into a gated one nothing of that is given back:

::

  u_store_unit/g_entry[0].entry[419]$_DFF_P_/CLK  arrival max 437.1 ps, min 379.2 ps
                              0.0000    1.3351   clock reconvergence pessimism

The lane output registers are ungated and the output queue entries gated, so
nearly every setup miss of this pass runs between them (below). A common trunk
for both trees (f0ea5d2, "Common trunk" in the third tree's record) gives 12 to
22 ps of that back at the tree stage and halves the hold buffers (3,378 to
1,531). It came after this pass's tree and is not in this database.

Route
-----

Global routing left no overflow (24.6% of the resources used on M2 to M7).
The first try stopped in the legalization after the slew repair:

::

  [INFO DPL-0035]  wire10385
  [ERROR DPL-0036] Detailed placement failed.

A slew buffer had landed over a macro, beyond the default reach of the
legalizer. The route stage now allows 60 um, as placement does. After repair
at global route:

::

  slow  setup WNS    -39.9 ps  TNS    -8619.5 ps  hold WNS     14.2 ps
  fast  setup WNS    177.4 ps  TNS        0.0 ps  hold WNS      7.7 ps

Detailed routing converged to no marker in 80 minutes on 8 threads (peak
34.9 GB).

Sign-off of the final database
------------------------------

``signoff run signoff/avellino_fps.toml -j 8 -D layout=6_final`` took 28
minutes. Its ``drc`` and ``lvs`` read a GDS of the second database that was
still in build/flow, since the ECO target does not stream the final
database's GDS; both were run again on the right GDS
(``--only drc,lvs``). The other checks:

::

  OPEN  slack        29 of 36 items passed
          fail setup/func/SS: -0.042866 ns (at least 0), g_datapath[0].u_lane/out_valid$_SDFFE_PN0N_/QN to u_store_unit/g_entry[0].entry[60]$_DFF_P_/D; 711 of 26350 endpoints miss, by 12.29 ns in all
          fail hold/func/SS: -0.012614 ns (at least 0), scan_in[7] to u_selector/right_far[44]$_DFFE_PP_/SI; 2 of 26348 endpoints miss
          fail hold/func/FF: -0.018751 ns (at least 0), scan_in[7] to u_selector/right_far[44]$_DFFE_PP_/SI; 220 of 26348 endpoints miss, by 0.6564 ns in all
  OPEN  electrical   7 of 13 items passed
          fail slew/func/FF: 40 pins over; worst u_load_unit/lane_wdata[348]$_SDFF_PN0_/SE 0.3535 ns (at most 0.32)
  OPEN  clocks       15 of 16 items passed
          fail port_skew/func/SS/core_clk: 0.054478 ns (at most 0.05), u_selector/right_far[44]$_DFFE_PP_/CLK at 0.4663, mean 0.4118; 4 of 1466 port registers over

Of the 711 setup misses, 704 start at the lanes' ``out_valid`` registers and
698 end in the output queue entries. The reset and load unit groups of the
second database are gone. Of the 220 hold misses at FF, 193 are the load
unit's skid registers behind ``pt_in``, whose input has a minimum delay of 0
from the mean arrival. The slew misses are all on the scan enable's tree and
one bucket manager gate, at every corner.

The empty south-east quarter
----------------------------

The layout picture of the second database showed almost no cells in the
south-east quarter of the core, east of the south lane tiles and below the
band, while the band and the east region above it are dense (global placement
at a target density of 0.60). We measured what that costs on this pass's
placement (5_1_global.odb, placement wires, SS):

::

  cell area east of the south tiles and below the band (x > 130, y < 84 um): 2061 um2
  u_splitter          13039 cells, x 131 to 242 (median 184), y 64 to 109 (median 80)
  u_store_unit         7987 cells, x 207 to 258 (median 236), y 46 to 116 (median 84)

That area is about 10,500 um2, so it is a fifth full against 58% over the
core. The store unit already stands along the east edge beside the ``pt_out``
pins, and its paths to the pins are not close to binding: the worst output
port path has 129 ps to spare with placement wires, and sign-off gives the
worst path from ``pt_out_tready`` into the output queue head +35.7 ps. Global
routing left no overflow anywhere, and the band, the densest region, routed
without a marker. The binding paths run from the lane output registers into
the splitter and the output queue, and they miss through the clock (above),
not through wire: spreading the splitter and the queue into the empty quarter
would lengthen exactly those paths. We therefore leave the placement as it is.
Note that this judgement rests on placement wires for the output ports and on
one routed database.

ECO on the routed database
--------------------------

The ECO stage (flow/7_eco.tcl) extracts the routed wires again with the cuts'
resistance and then works in two phases. The first changes only threshold
voltages: L, R and SL flavours of a cell share one layout, so a swap keeps
every wire and needs no routing. Setup is repaired with faster flavours
(``repair_timing -sequence vt_swap -match_cell_footprint -skip_pin_swap``),
and hold with slower flavours on the cells of a failing hold path whose
output keeps 40 ps of setup slack. The second phase (new and larger cells,
then a route of the changed nets) runs only where the first leaves timing
misses, and only with ``ECO_ROUTE`` set, because its detailed route still
passes over the whole die: on the second database 420 changed nets took
``Completing 20% with 0 violations`` after 8 minutes on 4 threads and 27.6 GB,
like a full route, and a later try on this database was killed when the
machine ran out of memory beside a sign-off run.

Three faults were found on the way, each now handled in the script:

- The swaps run inside an incremental global route, since ``swapMaster``
  otherwise calls into an uninitialized global router (Signal 11 in
  ``grt::GlobalRouter::addDirtyNet``). Closing that route rerouted the nets of
  every swapped cell and dropped their wires, so sign-off found 447 open nets.
  With nothing to route it is now left open.
- The resizer gives a swapped cell's nets placement estimates, which put
  setup at -1.3 ns in its own figures and hid 20 ps of hold. The extracted
  parasitics are read again after each round of swaps.
- Asking the path objects for their points after the setup swaps stopped the
  session (Signal 6 in ``sta::Path::prevArc``), so the hold phase reads the
  cells of its paths from the path report.

On the final database of this pass, with the flow's own extraction at SS
and FF:

::

  before  slow  setup WNS    -42.9 ps  TNS   -12291.2 ps  hold WNS     -4.1 ps
          fast  setup WNS    170.2 ps  TNS        0.0 ps  hold WNS    -11.6 ps
  [INFO RSZ-0094] Found 806 endpoints with setup violations.
  [INFO RSZ-0051] Resized 125 instances: 0 up, 0 up match, 0 down, 125 VT
  ECO: hold round 1, 35 cells to a slower flavour
  ECO: hold round 2, 12 cells to a slower flavour
  ECO: 160 cells swapped to another threshold voltage
  ECO: 0 nets routed again
  after   slow  setup WNS      3.2 ps  TNS        0.0 ps  hold WNS     -0.8 ps
          fast  setup WNS    170.2 ps  TNS        0.0 ps  hold WNS     -9.7 ps

The stage took 10 minutes and routed nothing. The hold misses that remain sit
on paths with no slower flavour left or no setup slack to give, and the 43
slew misses on the scan enable's tree need buffers, so both are for the second
phase.

The database it wrote is not usable. Sign-off's LVS on it found open nets:

::

  FAIL  lvs          5 of 7 items passed
          fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS: on M2 at 98.616 25.335 um, ...
          fail opens: 341 of 82804 nets open: u_splitter/_03478_ (u_splitter/_17953_/A on M1 at 204.039 83.025 um does not reach u_splitter/_17924_/Y), ...

``u_splitter/_03478_`` has its wire in 6_final.odb and none in 7_eco.odb, and
no step of the stage destroys it on purpose (no net was routed again). The
cells' pin shapes are the same in every flavour. The wires are lost inside
the swaps themselves, most likely where the resizer undoes a trial move
through the database's journal, but this was not confirmed. That sign-off run
was stopped.

The stage now makes the setup swaps itself, as it makes the hold swaps: the
cells of the failing setup paths, read from the path report, take the next
faster flavour where their output keeps 20 ps of hold slack, and the
extracted parasitics are read again after each round. It also stops before
writing if any net lost its wire. On the same final database:

::

  ECO: setup round 1, 634 cells to a faster flavour
  ECO: hold round 1, 35 cells to a slower flavour
  ECO: 672 cells swapped to another threshold voltage
  ECO: 0 nets routed again
  slow  setup WNS      2.1 ps  TNS        0.0 ps  hold WNS      4.8 ps
  fast  setup WNS    170.2 ps  TNS        0.0 ps  hold WNS     -8.2 ps

No net lost its wire, and the full sign-off run on 7_eco gives:

::

  OPEN  slack        30 of 36 items passed
          fail hold/func/SS: -0.005562 ns (at least 0), scan_in[3] to u_load_unit/part_rec[143]$_DFFE_PP_/SI; 2 of 26348 endpoints miss
          fail hold/func/FF: -0.015322 ns (at least 0), scan_in[7] to u_selector/right_far[44]$_DFFE_PP_/SI; 201 of 26348 endpoints miss, by 0.5762 ns in all
  FAIL  lvs          6 of 7 items passed
          fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS: on M2 at 98.616 25.335 um, on M2 at 98.616 55.539 um, ...

Setup is met in both modes at SS, TT and FF, against -42.9 ps on 711
endpoints before. The open nets were gone, but the GDS lacked 7 M2 shapes of
the database, and the DRC of that run found the routed wires without the
detailed router's patches:

::

  fail rule/M2.S.6: 420 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...; stock blocks have none
  fail rule/V1.M2.EN.2: 32426 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none

Written at each step of the stage, the DEF held 144,730 RECTs after the
database was read and 1,432 after the stage's own extraction: extraction
rewrites the wires without the patches. The final stage extracts only after it
has written its database, which is why its GDS was clean. The ECO stage now
reads the final stage's SPEF (the same rules and cut resistance) instead of
extracting again, and extracts its own database only after writing it
(cae7f68). The same 672 swaps then gave a DEF with 144,718 RECTs, and the full
sign-off run on that database (build/signoff/full_run4_eco2, with ``--record``)
gives:

::

  OPEN  slack        30 of 36 items passed
          fail hold/func/SS: -0.005562 ns (at least 0), scan_in[3] to u_load_unit/part_rec[143]$_DFFE_PP_/SI; 2 of 26348 endpoints miss
          fail hold/func/FF: -0.015322 ns (at least 0), scan_in[7] to u_selector/right_far[44]$_DFFE_PP_/SI; 201 of 26348 endpoints miss, by 0.5762 ns in all
  FAIL  lvs          7 of 8 items passed
          fail pending/*: nothing fails under the pending row avellino_fps:lvs: remove the row

LVS itself passes; the one failing item is the pending row of the LVS miss,
which the run had read at its start and which is now removed. The ECO
database is the hand-off. Hold and slew stay for the second phase.

Figures
-------

=========================  ===================  =====================  =====================
figure                     second database      fourth pass, final     fourth pass, ECO
=========================  ===================  =====================  =====================
setup WNS, SS              -42.3 ps             -42.9 ps               met
setup TNS, SS              -1.32 ns (161)       -12.29 ns (711)        0
hold WNS                   -8.3 ps at SS (1)    -18.8 ps at FF (220)   -15.3 ps at FF (201)
slew misses                21 at FF             40 at FF, scan enable  40 at FF, scan enable
port registers over 50 ps  8 of 1,461           4 of 1,466             see clocks check
clock-pin slew at TT       124 ps (63 pins)     35.5 ps                35.5 ps
insertion, all registers   321 to 519 ps        400 to 504 ps          400 to 504 ps
skew, all registers        198 ps               104 ps                 104 ps
placed cells               81,685               81,135                 81,135
SLVT share                 19.0%                18.5%                  18.5%
wire length                720 mm               718 mm                 718 mm
IR drop                    1.63%                1.61%                  see sign-off run
=========================  ===================  =====================  =====================

The reset, load unit and clock-pin slew misses are gone, and the setup misses
gathered on one cause, the split of the clock tree, which the common trunk
addresses. The tree lost much of its balance in routing (skew 28 ps with
placement wires, 104 ps extracted), which the next pass must read before it
trusts the tree stage's figures.

Not run or unchecked
--------------------

- The full sign-off run's ``drc`` and ``lvs`` read a stale GDS; both were run
  again on the right one (``--only drc,lvs``) and passed. Its ``record`` check
  compared against the second database's row, which was not rewritten.
- The ECO's second phase (buffers and a route of the changed nets) was not
  run to its end on this database.
- The ECO database's LVS, run again alone after the pending row was removed
  (``--only lvs``), passes 7 of 7 items.
- The common trunk (f0ea5d2) and the lane output registers' clock edit, which
  now puts them late instead of early, were not routed.
