Seventh pass: the lane output registers clocked ahead
=====================================================

The seventh pass changes one step of the tree stage and rebuilds the block from
a clean checkout with an empty build folder. It answers the sixth pass's last
setup miss, -32.5 ps at SS on the store unit's entry gate enables.

Cause
-----

The sixth pass's record took the miss to come from where the entry gates sit in
the tree, and the launch side to have no room for skew. Read again on its ECO
database with sign-off's extraction, both paths into the store unit's entries
start at the same twelve registers, each lane's ``out_row``, ``out_valid`` and
``out_side``:

- the entry gate enables (``write0 | write1`` of each entry), from the
  compaction's beat valids;
- the entries' own inputs, whose parity multiplexers take the beat valids as
  their select (4 to 9 ps of setup slack on the sixth pass's sign-off).

The tree stage had given these registers a buffer of their own on the input
net of their leaf buffer, meant to be one leaf delay ahead. On the routed
database they came out 3 to 5 ps ahead of the other lane registers (417 to
420 ps against 422 ps at SS), so that step did almost nothing.

The twelve registers had 300 to 400 ps of setup slack at their own inputs. At
FF the only paths they start with less than 100 ps of hold are those to their
own inputs, which a common clock leaves as they are, and one scan link each to
the next flop of the chain (13 to 40 ps)::

   g_datapath[3].u_lane/out_valid   13.3  g_datapath[3].u_lane/out_last SI
   g_datapath[0].u_lane/out_valid   16.3  g_datapath[0].u_lane/g_distance[0].u_distance/s1_valid SI
   g_datapath[1].u_lane/out_side    21.6  g_datapath[1].u_lane/read_row SI
   g_datapath[1].u_lane/out_side   106.3  u_splitter/g_stats[0].g_axis[1].part_sum[8] D

The sixth pass's record was wrong there: the 15 to 18 ps of hold that it read
on the launch branch lay on these scan links, which take a hold buffer each.

Fix
---

The tree stage now walks up the buffers above each lane's leaf until the net is
about 120 ps ahead of the registers, and hangs the three registers there on a
BUFx12 of their own, which comes out 95 to 108 ps ahead of their leaf::

   lane 0 output registers on lane0_output_clock from clock_delay_1686323, 95.9 ps ahead of their leaf
   lane 1 output registers on lane1_output_clock from clock_delay_146169, 94.9 ps ahead of their leaf
   lane 2 output registers on lane2_output_clock from clknet_leaf_3_core_clk, 105.3 ps ahead of their leaf
   lane 3 output registers on lane3_output_clock from clock_delay_316186, 108.3 ps ahead of their leaf

A first try at 60 ps came out 57 to 61 ps ahead, and the tree stage's repair
used the gain to do less: the entry gates' enables read 11 to 26 ps at the tree
stage either way. We took the 100 ps for the 45 ps that routing had taken from
these paths on the sixth pass.

Judged on the sixth pass's placement
------------------------------------

Both tries ran from the sixth pass's placement (3_place.odb, identical to a
clean checkout's), on 8 threads:

==========================  ==================  ==================
stage, at SS                sixth pass          100 ps ahead
==========================  ==================  ==================
tree, before repair         -287.2 / -29.9 ns   -287.2 / -14.6 ns
tree, after repair          -20.2 / -20.2 ps    -20.3 / -20.6 ps
tree, hold SS / FF          +1.7 / +6.4 ps      +5.6 / +6.4 ps
global route, before        -128.0 / -108.3 ns  -90.3 / -35.7 ns
global route, after         -45.7 / -10.2 ns    -16.4 / -0.46 ns
global route, hold SS / FF  +14.8 / +6.7 ps     +10.8 / -2.9 ps
global route overflow       0                   0
==========================  ==================  ==================

WNS is given with TNS. The worst endpoints at global route are no longer the
store unit's but spread over the selector's row maximum (``row_best[1]``,
-16.4 ps), the splitter's bounds (``part_lo``, -15.2 ps), ``pt_in_tready``
(-14.7 ps) and the store unit's head (-12.2 ps). The global route added 530
hold buffers against 334 and 42 scan enable buffers against 58. The tree stage
added 1,648 hold buffers against 1,531.

Full build from a clean checkout
--------------------------------

A clean clone of 47d69c1 with an empty build folder ran ``make eco views`` and
then ``make -k -j2 signoff`` (the sign-off command and the own checks side by
side), on 8 threads. Synthesis to placement gave the sixth pass's databases
byte for byte, and the tree stage the tried one. Synthesis to the ECO's GDS and
the views took 2 h 12 min.

The detailed route converged as before::

   [INFO DRT-0199]   Number of violations = 23672.     (first iteration)
   [INFO DRT-0199]   Number of violations = 0.         (seventh iteration)
   [INFO DRT-0267] cpu time = 08:04:06, elapsed time = 01:04:34, memory = 29087.49 (MB), peak = 33305.82 (MB)

The final database missed setup by 27.0 ps at SS (TNS -338 ps), against 65.1 ps
(TNS -25.0 ns) on the sixth pass. Hold missed by 15.9 ps at SS and 9.1 ps at FF,
against 5.1 and 5.0 ps, the worst on the scan link into lane 1's
``g_distance[0].u_distance/s1_side[0]``.

The ECO stage's swaps then met setup::

   ECO: clock round 1, registers 305.9 to 444.5 ps, mean 414.1 ps, 70 clock cells swapped
   ECO: clock round 6, registers 313.6 to 426.3 ps, mean 414.2 ps, 0 clock cells swapped
   ECO: setup round 1, 80 cells to a faster flavour
   ECO: hold round 1, 247 cells to a slower flavour
   ECO: slew round 1, 2 drivers of slew misses, 2 to a faster flavour
   ECO: 332 cells swapped to another threshold voltage
   slow  setup WNS     16.1 ps  TNS        0.0 ps  hold WNS     -2.1 ps
   fast  setup WNS    181.2 ps  TNS        0.0 ps  hold WNS     -5.0 ps
   ECO: 48 kinds of violation left for buffers and sizing, which run only with ECO_ROUTE=1

The clock balance gave each lane's output clock buffer the slower flavour,
which took about 8 ps from the lane registers' lead (305.9 to 313.6 ps against a
mean of 414 ps). The stage needed 80 setup swaps against 891 on the sixth pass.

Sign-off and own checks
-----------------------

``signoff run`` on the ECO database (from ``make -k -j2 signoff``) ended::

   SIGNOFF FAIL avellino_fps (not signed off): 25 passed; failed: electrical, record; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

- slack: setup is met at every corner, +16.1 ps at SS. Hold misses on one
  endpoint, by 2.3 ps at FF and 0.01 ps at TT: ``scan_in[8]`` to the scan
  input of lane 1's ``g_distance[0].u_distance/s1_side[0]``, the first flop of
  chain 8. The swaps find no cell on that port path to slow.
- electrical: 39 to 47 SE pins over 0.32 ns (0.351 ns at SS, 0.383 ns at FF),
  all on ``net5799``. One BUFx24 (``load_slew5864``, placed by the repair)
  drives 81 SE pins of the store unit's entries and the splitter's held
  registers within 12 x 15 um. The global-route estimates kept every pin under
  0.19 ns, so the stage gave them no buffer, but the extracted net has 5.6 kohm
  of wire and vias. One capacitance miss too: ``u_selector/_08700_/Y`` at 23.15
  fF against 23.04 fF at FF.
- record: the figures moved from runs/signoff.csv, as expected after a change
  (setup +0.016 ns against -0.032 ns).

Every other check passed: DRC, LVS, IR (2 of 2), clocks, routing, placement,
bench (16 of 16), gate-level bench (24 of 24), mutants, coverage, equivalence,
crossings, power, constraints and goals. Every own check passed:

===========================  ===========================================
check                        result
===========================  ===========================================
sample latency               worst 4 cycles (limit 8)
four-state run               pass
scan flush                   16 chains, 12,472 flops, 0 wrong
SLVT share, gated flops      18.79%, 94.04%
held operands                0 toggles of 32 registers, idle and quarter
power, idle and quarter      7.3% and 17.9% of 45.52 mW
clocks, core_clk registers   313.6 to 426.3 ps, mean 414.2 ps
cells, utilization           79,158 cells, 12,035 um2, 57.5%
views read back              6 read-backs, pass
===========================  ===========================================

The register skew of 112.8 ps is the lane output registers' lead. They arrive
at 313.6 to 340.0 ps and the other 12,289 registers at 402.2 to 426.3 ps.

A cap on SE pins per net, tried at global route
-----------------------------------------------

A cap of 24 SE pins on each scan enable net, with larger groups halved by
place and each part given a BUFx8, was tried at global route from the
seventh pass's tree stage::

   scan enable: 177 nets with more than 24 SE pins
   scan enable: 78 SE pins of net5871 split over 4 buffers
   slow  setup WNS    -27.6 ps  TNS    -1116.6 ps  hold WNS      0.1 ps
   fast  setup WNS    179.9 ps  TNS        0.0 ps  hold WNS     -0.3 ps

The cap caught 177 nets, most of them with 60 to 90 SE pins, and the
legalization of some 700 buffers took setup at global route from -16.4 to
-27.6 ps (TNS -0.46 to -1.12 ns). The seventh pass's sign-off found only one of
these nets over the limit, so the pin count does not single out the slow net,
and the cap was not kept. The slew misses are left to the ECO stage, which
reads them from the extraction.

The ECO stage's buffer phase on this pass
-----------------------------------------

The ECO stage ran once more from this pass's final database with
``ECO_ROUTE=1`` (4 threads, ECO stage of a9420fb), which adds 368 hold buffers
and one buffer for 47 of the slow SE pins and routes the changed nets. Its
route converged in three sessions, and sign-off met setup, hold and slew on
that database in both modes at every corner. Its routing and drc checks failed
on corner spacing between the routed and the held nets (134 markers, and 66 of
the deck's in the windows it ran), which the router does not check, and the
electrical check on one capacitance pin (runs/eco_detailed_route.rst). The build's database
therefore stays the swaps-only one above.

What failed or went unchecked
-----------------------------

- Sign-off on the ECO database: electrical failed (SE slew, one capacitance
  pin), hold at FF is open by 2.3 ps, and record failed. With signoff/pending
  given the two rows of this pass, ``signoff run ... -D layout=7_eco --record``
  on the same database ended ``SIGNOFF OPEN avellino_fps (not signed off): 25
  passed; open: slack, electrical`` and wrote runs/signoff.csv.
- The checkout was not changed during the build, but the sign-off command and
  the own checks ran side by side (``make -k -j2``), and the command's exit
  stopped no check.
- The cap on SE pins per net was judged at global route only.
- The buffered ECO database was not given hand-off views.
