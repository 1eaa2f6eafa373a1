Second clock tree and routing pass
==================================

The second pass rebuilds the tree and the route of the current RTL (e901374)
with the fixes that the first full sign-off run called for (first_signoff.rst).
It ran three times on the flow of d2a8bba to 74f8479.

Clock tree
----------

With leaves of 12 sinks within 15 um, the lane output registers on a buffer of
their own and the port register gates delayed, the tree stage's hold repair
inserted 9,570 buffers, against 1,377 in the first pass. Nearly all sat on scan
inputs between two clock gates' subtrees:

::

  1451 {u_store_unit/g_entry[].entry[]/SI}
   532 {u_splitter/g_side[].held[]/SI}
   317 {u_load_unit/beat_rec[]/SI}
   298 {u_store_unit/spare[]/SI}

The chains had been cut by location alone, so almost every hop changed subtree.
The scan stitch now orders the core registers by clock net (b9887d5), and the 15
core chains change clock net 75 times in all. The tree stage then kept 1,652
hold buffers, and the scan flush of the stitched database passed on all 16
chains.

The port register gates took three rounds of buffers on their clock pins:

::

  round 0: clone_1_u_load_unit/u_beat_gate.u_icg, 417 port registers, -44.3 ps from the mean
  round 0: clone_1_u_load_unit/u_skid_gate.u_icg, 417 port registers, -42.8 ps from the mean
  round 2: clone_1_u_load_unit/u_beat_gate.u_icg, 417 port registers, 4.2 ps from the mean
  round 2: clone_1_u_load_unit/u_skid_gate.u_icg, 417 port registers, -20.0 ps from the mean

The clones were made by the placement stage's repair, before the tree. With
placement wires, the port registers then lie within 37 ps of their mean but for
two single skid registers on short branches of the clone's subtree (-57 and
-66 ps). The lane output registers moved to ``lane0_output_clock`` to
``lane3_output_clock``, and the output queue entries no longer lead the worst
paths. After the tree the worst setup is -31.5 ps on the load unit's beat count
from ``pt_in_tkeep``, a port path whose capture register sits on the early
original beat gate.

======================  =========  =========  ==========  =============
pass                    setup      TNS        hold        hold buffers
======================  =========  =========  ==========  =============
first, 24-sink leaves   -51.4 ps   -1,006 ps  -30.8 ps    1,377
second, by location     -30.4 ps   -108 ps    -3.7 ps     9,570
second, by clock net    -31.5 ps   -488 ps    -4.0 ps     1,652
======================  =========  =========  ==========  =============

Slack after the tree stage's repair and legalization, with placement wires.

Routing
-------

Global routing found no overflow (24.6% of the resources used). The slew repair
with 30% to spare fixed 396 slews and 10 capacitances with 594 buffers, and setup
repair ended at -9.7 ps on the beat count. Hold repair with 15 ps to spare stalled
at +2.3 ps on the SRAM write data for over 2,000 rounds and was stopped; it now
keeps 10 ps. The next try stopped in the incremental route after repair:

::

  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The incremental route now leaves such congestion to the detailed router and
writes where it is. In the third try it left none. Hold repair found 674
endpoints and inserted 191 buffers, and the stage's figures at global route were:

::

  slow  setup WNS    -10.3 ps  TNS      -13.2 ps  hold WNS     10.0 ps
  fast  setup WNS    168.4 ps  TNS        0.0 ps  hold WNS      2.5 ps

with 81,685 cells placed, against 86,985 in the first routed database.
Detailed routing converged to no marker in five passes (about 85 minutes).

Sign-off
--------

``signoff run signoff/avellino_fps.toml -j 8 -D layout=6_final --record`` on
the final database took 31 minutes and ended ``SIGNOFF OPEN``: 25 checks pass
and slack, clocks and electrical stand on pending rows.

::

  OPEN  electrical   11 of 13 items passed, 752 s
          fail slew/func/FF: 21 pins over; worst u_bucket_manager/_20053_/C 0.3274 ns (at most 0.32)
  OPEN  slack        29 of 36 items passed, 755 s
          fail setup/func/SS: -0.042301 ns (at least 0), u_core_reset_sync.rst_n$_DFF_P_/QN to g_datapath[0].u_lane/read_side[0]$_SDFFE_PN0N_/D; 161 of 26318 endpoints miss, by 1.324 ns in all
          fail hold/func/SS: -0.008282 ns (at least 0), scan_in[10] to u_splitter/g_stats[1].g_axis[1].part_hi[1]$_DFF_P_/SI; 1 of 26316 endpoints miss
  OPEN  clocks       13 of 16 items passed, 1867 s
          fail port_skew/func/SS/core_clk: 0.069947 ns (at most 0.05), u_load_unit/skid_rec[72]$_DFFE_PP_/CLK at 0.3234, mean 0.3933; 8 of 1461 port registers over
          fail slew/func/TT: 124.16 ps (at most 60), g_datapath[0].u_lane/read_side[0]$_SDFFE_PN0N_/CLK; 63 of 12456 pins over
  N/A   record       14 figures were written to runs/signoff.csv, not compared

======================  ====================  ====================
figure                  first database        second database
======================  ====================  ====================
setup WNS, SS           -32.7 ps              -42.3 ps
setup TNS, SS           -3.65 ns (380)        -1.32 ns (161)
hold WNS                -10.4 ps (2)          -8.3 ps (1)
slew misses             183 at SS             21 at FF
port registers over     842                   8
clock-pin slew at TT    93 ps (94 pins)       124 ps (63 pins)
placed cells            86,985                81,685
wire length             667 mm                720 mm
======================  ====================  ====================

The slew repair with margin, the port register gates and the chains by clock
net did what they were for. The setup misses moved: the output queue entries
are clean, and the worst paths now start at the core reset synchronizer and at
``pt_in`` on the load unit, whose register gates sit on early branches. The
clock-pin slew is now worst on single registers that the tree builder hung on
long branches, not on whole leaves. These are the next items, in the tree stage.
