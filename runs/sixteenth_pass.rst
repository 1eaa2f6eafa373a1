Sixteenth pass: release 1.3 from a clean checkout of its final flow
===================================================================

The sixteenth pass is the sign-off build of release 1.3: one ``make signoff``
from a new clone of 1b494b7 with build/ linked to a new, empty folder, on 12
threads (cores 0 to 11), started at 04:38. No output was touched by hand. The
RTL, constraints and flow are those of the fifteenth pass (1afa158); the commits
between change documents only.

Stages
------

=========================  =======  =============================================
stage                      done     figures
=========================  =======  =============================================
synthesis to placement     04:46    netlist and placed database equal, byte for
                                    byte, to the fourteenth pass's
clock tree                 04:57    -7.9 ps, TNS -33 ps at SS, hold +2.2 / +0.3
                                    ps at SS / FF
global route               06:26    -129.2 ps, TNS -16.2 ns at SS, hold +19.3 /
                                    -1.6 ps, no overflow
detailed route, final      07:29    0 router markers after 53 min (34.3 GB at
                                    peak), 729 mm of wire; -40.4 ps, TNS -1.62
                                    ns at SS, hold -5.2 / -1.7 ps
ECO first round            07:49    219 clock cells and 510 cells swapped,
                                    494 cells added; -3.0 ps at SS, hold +21.0 /
                                    +3.5 ps
ECO route of the block     08:49    719 nets of 497 new or moved cells take new
                                    guides, 82,564 nets keep theirs; 0 router
                                    markers after 50 min (39.0 GB at peak);
                                    -9.8 ps, TNS -21.5 ps at SS, hold +9.1 /
                                    -0.5 ps
ECO electrical step        08:51    0 slew and 0 capacitance pins over the
                                    limit, every wire kept
ECO second round           09:11    780 cells swapped (49 clock cells); +3.4 ps
                                    at SS, hold +9.0 / +5.1 ps
views, sign-off command    09:44    SIGNOFF PASS, 29 passed
own checks                 10:11    all pass; ``make signoff`` ended with
                                    exit code 0 after 333 minutes
=========================  =======  =============================================

Every slack, count and wire figure above equals the fourteenth pass's up to
the ECO's first round and the fifteenth pass's from the ECO route on. The
clock-tree stage alone did not repeat byte for byte: its mirroring step turned one delay buffer differently (``clock_delay_636448`` MX against
R180; 26,350 against 26,351 instances mirrored). A second run of the stage on
the same placed database, on three cores with 12 threads, turned another
buffer (``clock_delay_1796564``), so the step breaks ties differently from run
to run. The base layers of the ECO's first round (7_eco_edit) were already
equal to the fourteenth pass's, and those of the final database equal the
digest of release 1.3.

Sign-off
--------

The sign-off command of ``make signoff`` ran on 7_eco, the lock check
included::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 285 s
   PASS  electrical   13 of 13 items passed, 552 s
   PASS  slack        36 of 36 items passed, 553 s
   PASS  gatesim      24 of 24 items passed, 1091 s
   PASS  ir           2 of 2 items passed, 1216 s
   PASS  drc          3 of 3 items passed, 1452 s
   PASS  record       16 of 16 items passed, 0 s
   setup_slack_ns=0.003397 hold_slack_ns=0.006853 cell_area_um2=12436 wire_length_um=7.329e+05 power_mw=125.56
   SIGNOFF PASS avellino_fps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The base-layer comparison of ``make signoff`` then read::

   all 679962 606f97eb95d661463454d2173c7b04bba2a2b6990981c02c39952edc0794f99e
   PASS: base layers equal to runs/release_1_3_base_layers.sha256

and the same comparison on a copy with one cell moved failed in the logic
cells and in the whole, as it must.

The own checks of ``make signoff`` passed on 7_eco: sample latency 4 cycles
(limit 8), the four-state run, the scan flush of 12,617 flops in 16 chains
with 0 wrong bits, SLVT 19.18%, gated flops 92.96%, utilization 58.26%, held
operands (0 toggles, idle and quarter loads), power (idle 9.7% and quarter load
20.4% of back-to-back, 47.264 mW of standard-cell power back-to-back, the
table equal to the integration notes'), and clocks (core_clk registers 388.6
to 501.5 ps at SS, skew 112.9 ps; cfg_clk 99.2 to 109.7 ps). The hand-off
views were then read back by ``make -C tests check-views`` on the same build
(``VIEWS PASS: 6 read-backs``, models within 0.00 ps of the netlist).

The release run, ``signoff run --release`` on the same build and checkout,
ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS avellino_fps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A later ``make runs/final.png`` on the same build ran the ECO electrical step
and the second round again (10:21 to 10:45); the release run, which reads
7_eco's files only, had ended before they were written anew at 10:43. The
electrical step copies the route's SPEF with ``file copy``, which keeps
its time cut to the second, so the copy reads older than its source and every
later make finds the step out of date. One ``make`` run is not affected, since
make judges each target once. The rerun gave the same figures (+3.4 ps at SS,
hold +5.1 ps at FF in the stage's extraction), its base layers equal release
1.3's digest, and the layout picture drawn from it is equal, byte for byte, to
the committed runs/final.png.

Left open
---------

The figures, the layout picture and the base layers equal the fifteenth
pass's, so the integration notes' figures stand, now from this pass. Two
weaknesses of the flow stay in it, since this round changes no flow:

- The electrical step's SPEF copy, above: a second ``make`` on a finished
  build runs the last two ECO steps again until it is mended.
- The clock-tree stage's mirroring does not repeat byte for byte. The base
  layers of this build came out equal, but a later build may differ from the
  digest through it, and the comparison would then fail.
