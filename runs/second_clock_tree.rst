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

with 81,685 cells placed, against 86,985 in the first routed database. Detailed
routing was in progress when this record was written.
