Runs
====

Runs of the flow in build/flow at SS with the 5% and 10% derates and 30 ps setup
and 8 ps hold uncertainty. Place rows have ideal clocks and placement parasitics,
with the global placer's overflow and no DRC count; route rows have the slack
after repair at global route; final rows have the sign-off command's figures on
the extracted layout. Area is the standard-cell area, taps left out.

==========  ======  ========  =========  =========  ========  ====================  =====  ==========
RTL         R       stage     WNS (ps)   TNS (ps)   hold      overflow              DRC    area (um2)
==========  ======  ========  =========  =========  ========  ====================  =====  ==========
dbdff6b     2       place     -17.3      -74.8      +32.7     not read              none   not read
dbdff6b     2       place     -44.1      -491.7     +40.0     not read              none   not read
1dd9e94     1       place     -9.8       -78.1      +40.5     552 tiles, 1.044      none   11,403
1213f3a     1       place     -5.5       -45.1      +40.2     526 tiles, 1.034      none   11,417
1213f3a     1       place     -8.5       -100.7     +40.2     526 tiles, 1.034      none   11,493
cfa5389     1       place     -7.2       -73.8      +40.2     590 tiles, 1.040      none   11,478
89b6e71     1       place     -2.1       -10.3      +38.2     not read              none   11,450
cfa5389     1       route     -82.4      -222       +8.6      0 at global route     0      12,978
e901374     1       final     -32.7      -3,647     -10.4     0 at global route     0      12,460
e901374     1       cts       -30.4      -108.4     -3.7      not read              none   not read
e901374     1       cts       -31.5      -488.2     -4.0      not read              none   not read
e901374     1       route     -10.3      -13.2      +2.5      0 at global route     none   not read
e901374     1       final     -42.3      -1,324     -8.3      0 at global route     0      12,174
e901374     1       cts       -16.2      -97.9      +5.8      not read              none   not read
5737641     1       place     -6.7       -11.8      +39.0     546 tiles, 0.34%      none   not read
5737641     1       cts       -22.0      -22.0      +4.6      not read              none   not read
5737641     1       route     -39.9      -8,620     +7.7      0 at global route     0      not read
5737641     1       final     -42.9      -12,290    -18.8     0 at global route     0      12,160
5737641     1       eco       met        0          -15.3     0 at global route     0      12,160
5737641     1       cts       -20.2      not read   +1.7      not read              none   not read
5737641     1       route     -63.0      -22,300    not read  0 at global route     0      not read
5737641     1       final     -66.2      -17,960    -5.1      0 at global route     0      not read
5737641     1       eco       met        0          -2.45     0 at global route     0      not read
5737641     1       route     -45.7      -10,171    +6.7      0 at global route     0      not read
5737641     1       final     -65.1      -24,959    -5.1      0 at global route     0      not read
5737641     1       eco       -32.5      -74        -1.8      0 at global route     0      12,008
5737641     1       eco       -32.5      -74        +0.05     0 at global route     0      12,008
5737641     1       cts       -20.3      -20.6      +5.6      not read              none   not read
5737641     1       route     -16.4      -459       -2.9      0 at global route     0      not read
5737641     1       final     -27.0      -338       -15.9     0 at global route     0      not read
5737641     1       eco       +16.1      0          -2.3      0 at global route     0      12,035
5737641     1       route     -16.4      -459       -2.9      0 at global route     0      not read
5737641     1       final     -27.0      -338       -15.9     0 at global route     0      not read
5737641     1       eco       +16.1      0          -2.3      0 at global route     0      12,035
5737641     1       route     -16.4      -459       -2.9      0 at global route     0      not read
5737641     1       final     -27.0      -338       -15.9     0 at global route     0      not read
5737641     1       eco       +1.8       0          +6.3      0 at global route     0      12,061
5737641     1       eco       +1.7       0          +8.0      0 at global route     0      12,141
5737641     1       eco       +1.7       0          +8.0      0 at global route     0      12,141
5d71dcd     1       place     -22.9      not read   not read  not read              none   not read
5d71dcd     1       cts       -66.5      not read   -4.7      not read              none   not read
5d71dcd     1       route     -23.4      -131       not read  0 at global route     0      not read
5d71dcd     1       final     -62.3      -18,100    -9.2      0 at global route     0      not read
5d71dcd     1       eco       met        0          -1.5      0 at global route     0      not read
6103f12     1       place     -40.6      -457       +39.9     not read              none   not read
6103f12     1       cts       -82.1      -5,729     +2.8      not read              none   not read
6103f12     1       route     -103.8     -127,403   not read  0 at global route     none   not read
75d825b     1       place     -4.9       -59        +38.6     not read              none   not read
75d825b     1       cts       -7.9       -33        +0.3      not read              none   not read
75d825b     1       route     -129.2     -16,219    -1.6      0 at global route     none   not read
75d825b     1       final     -40.4      -1,624     -5.2      0 at global route     0      not read
75d825b     1       eco       +3.4       0          +6.9      0 at global route     0      12,436
1b494b7     1       eco       +3.4       0          +6.9      0 at global route     0      12,436
==========  ======  ========  =========  =========  ========  ====================  =====  ==========

- The first two rows share one netlist, from dbdff6b with the bucket manager
  as it stood in the work tree. The second added lane regions and spread the stream pins
  (lane_regions.rst).
- The third row is R = 1, as set from the trial synthesis: 76,468 cells of which
  12,455 scan flops, 22.3% of the cells SLVT. The core is 259.6 x 196.6 um at
  52.5% utilization at the floorplan and 55.3% after placement, with a 28.6 um
  band and 18.1 um lane channels.
- The fourth row has the macros on the site grid: 76,532 cells, 22.2% SLVT.
  Of its 35 failing endpoints, 32 are in the bucket manager (-44.5 ps) and 3 in
  the selector (-0.6 ps). Its scan_en had no buffer tree.
- The fifth row builds the scan_en tree (scan_enable_tree.rst).
- The sixth row is the RTL with the job control's running bit. Its first
  legalization failed on one repair buffer (``DPL-0034 ... wire5085``) that
  stood over a macro, farther from a row than the default reach of 27 um, so
  legalization may now move a cell 60 um. 76,551 cells, 22.1% SLVT, no slew,
  capacitance or fanout violation; the failing endpoints are 30 in the store
  unit (-52.4 ps), 5 in the load unit (-16.5 ps) and 1 in the splitter.
- The seventh row is the RTL with register-only clock-gate enables at the
  stream edges and the bucket manager's data registers behind clock gates,
  placed in a clean clone with the committed flow: 73,096 cells, 52.8%
  utilization at the floorplan on a 258.3 x 194.4 um core, 94.2% of the flops
  behind clock gates and 20.9% of the cells SLVT at global placement. The
  failing endpoints are four load unit registers (-2.1 ps).
- The eighth row is the clock tree and routing of the cfa5389 placement:
  slack after repair at global route, DRC as the detailed router's markers
  at its last iteration. The fill then failed, so the route was not saved
  (clock_tree_and_route.rst).
- The ninth row is the first routed database of the current RTL (flow of
  831af5b), figures from the full sign-off run on it (first_signoff.rst):
  86,985 cells, 58.7% utilization, no DRC violation, static IR drop 1.63%. Own
  checks on its netlist: all 16 chains flush, 17.8% SLVT, 94.2% of the flops
  gated, idle 5.8% and quarter load 16.4% of the workload's standard-cell power
  (43.7 mW at TT, macros left out), core_clk insertion 332 to 504 ps with
  172 ps of skew over all registers.
- The tenth row is the clock tree of the flow of d2a8bba on the same placement:
  leaves of 12 sinks, the lane output and port register clock edits. Its hold
  repair inserted 9,570 buffers, most on scan inputs between clock gates'
  subtrees, so it was stopped at global route.
- The eleventh row is the clock tree of the flow of b9887d5, with the chains
  ordered by clock net: 1,652 hold buffers (second_clock_tree.rst). Its route
  stopped once in the incremental route after repair and ran again; the twelfth
  row is that route's slack after repair at global route, 81,685 cells. The
  thirteenth row is its final database under the full sign-off run (flow of
  85ac045): SIGNOFF OPEN, 58.2% utilization, no DRC violation, IR drop 1.63%.
  Own checks on its netlist: all 16 chains flush, 19.0% SLVT, 94.2% gated,
  idle 6.2% and quarter load 17.0% of 45.2 mW, core_clk insertion 321 to
  519 ps.
- The fourteenth row is the third clock tree (flow of 3be0b44) on the same
  placement, balanced on the timer's arrivals: 35 ps of skew over all
  registers, no clock pin over 60 ps at SS and 2,756 hold buffers, with
  placement wires (run record "Third clock tree"). It has not been routed.
- The fifteenth to eighteenth rows are the fourth pass (fourth_pass.rst): the
  RTL with a reset copy for each unit and the load unit's two changes, the
  frozen outline, the third tree (flow of 3be0b44) and the route stage of
  e44d725. The final row is the sign-off command's figures on 6_final (hold is
  the FF corner's): SIGNOFF FAIL as run, since its drc and lvs read a stale
  GDS, and 26 checks passing with drc and lvs run again on the right GDS;
  81,135 cells, 58.1% utilization, 718 mm of wire. The ECO stage's swaps on it
  reached +3.2 ps of setup and -9.7 ps of hold in the flow's extraction, but
  lost the wires of 341 nets (LVS open), so that database has no row. The
  nineteenth row is the ECO stage of cae7f68 on it, by its own swaps (672
  cells) and no routing: sign-off meets setup in both modes at every corner,
  hold misses by 15.3 ps at FF on 201 endpoints, and DRC and LVS are clean.
  The ECO stage of 0b10b92 made the same swaps, but its own extraction had
  dropped the router's patches, and its GDS failed DRC and LVS.
- The twentieth to twenty-third rows are the fifth pass (fifth_pass.rst): the
  common trunk (f0ea5d2) on the fourth pass's placement and the ECO stage of
  1f9d070. Its final row has the flow's extracted figures, and its ECO row the
  sign-off command's (hold at FF). Its first detailed route was stopped by the
  out-of-memory killer and has no row; 78,701 cells at 57.4% utilization.
- The twenty-fourth to twenty-seventh rows are the sixth pass (sixth_pass.rst),
  rebuilt by ``make signoff`` from a clean checkout on the RTL of 5737641,
  with the scan enable buffers at global route and the wider grid. Its
  placement and tree stage gave the fifth pass's figures again. Two global
  routes before it stopped, one in the router's callback (signal 11) and one
  on EST-0104, and have no row. The final row has the flow's extracted
  figures. The two ECO rows have the sign-off command's figures (hold at FF),
  the first from the ECO stage of 00083fa (SIGNOFF FAIL, on a stale pending
  row and the record), the second from that of 8e2c4ef (SIGNOFF OPEN, setup
  alone); 78,830 cells at 57.4% utilization, 715 mm of wire.
- The twenty-eighth to thirty-first rows are the seventh pass
  (seventh_pass.rst), rebuilt by ``make`` from a clean checkout of 47d69c1
  with the lane output registers clocked about 100 ps ahead. Its placement is
  the sixth pass's. The final row has the flow's extracted figures, and the
  ECO row the sign-off command's (SIGNOFF FAIL on 39 to 47 SE slew misses and
  the record, hold at FF open; SIGNOFF OPEN in the run with ``--record``);
  79,158 cells at 57.5% utilization, 715 mm of wire. The ECO stage's buffer
  phase on its final database has no row: sign-off failed its routing and drc
  on corner spacing (eco_detailed_route.rst).
- The thirty-second to thirty-fourth rows are the eighth pass
  (eighth_pass.rst), rebuilt by ``make final`` from a clean checkout of
  a52a452 on a new machine, with the seventh pass's figures at every stage.
  Its ECO stage with the buffer phase and corner spacing check (6e5f091)
  stopped on four router markers and has no row. The ECO row is the swaps
  alone, with the sign-off command's figures (SIGNOFF OPEN, 26 passed; slack
  and electrical open, hold at FF).
- The thirty-fifth to thirty-seventh rows are the ninth pass
  (ninth_pass.rst), rebuilt by ``make final`` from a clean checkout of
  82d9804 with the same figures at every stage. Its ECO row is the stage of
  b1e2ad4 (swaps and buffers, a route of the whole block, swaps again) with
  the sign-off command's figures: slack met in both modes at every corner
  (hold at FF), electrical open on 22 SE pins and one capacitance miss;
  79,522 cells at 57.5% utilization, 715 mm of wire.
- The thirty-eighth row is the tenth pass (tenth_pass.rst): the ECO stage of
  ab06cb9 on the ninth pass's final database, with electrical margins in the
  first round and a second route of the whole block after one capacitance
  buffer. The sign-off command's figures (hold at FF): SIGNOFF PASS, 28
  passed, once the stale electrical row of signoff/pending was removed;
  79,977 cells at 57.7% utilization, 716 mm of wire.
- The thirty-ninth row is the eleventh pass (eleventh_pass.rst), one ``make
  signoff`` from a clean checkout of 13dfb9b with an empty build folder. Every
  stage repeated the ninth and tenth passes' figures, and the sign-off
  command's figures are the tenth pass's (hold at FF): SIGNOFF PASS, 28
  passed, and every own check passing; 79,977 cells at 57.7% utilization,
  716 mm of wire.
- The fortieth to forty-fourth rows are the twelfth pass (twelfth_pass.rst),
  one ``make signoff`` from a clean checkout of 5d71dcd with the spare cells
  and version ties. The ECO row has the sign-off command's figures: setup met,
  hold -1.5 ps at FF, and electrical failing on one slew and one capacitance
  pin (SIGNOFF FAIL).
- The forty-fifth to forty-seventh rows are the thirteenth pass
  (thirteenth_pass.rst), a clean ``make signoff`` of 0a7e538 with the load
  request repair, stopped at global route on the ``pt_in_tready`` port path.
- The forty-eighth to fifty-first rows are the fourteenth pass
  (fourteenth_pass.rst), a clean ``make signoff`` of 75d825b on 12 threads;
  the final row has the flow's extracted figures.
- The fifty-second row is the fifteenth pass (fifteenth_pass.rst): the ECO
  stage of 1afa158 on the fourteenth pass's build, with the guides of
  untouched nets kept in its route of the block, and the sign-off command's
  figures (hold at FF): SIGNOFF PASS, 28 passed, with --release once
  runs/signoff.csv was renewed;
  82,941 cells, 733 mm of wire.
- The fifty-third row is the sixteenth pass (sixteenth_pass.rst): one clean
  ``make signoff`` of 1b494b7 on 12 threads, with the sign-off command's
  figures (hold at FF): SIGNOFF PASS, 29 passed, also with --release; every
  figure and the base layers equal the fifteenth pass's. This is release 1.3.
- Records: sixteenth_pass.rst, fifteenth_pass.rst, fourteenth_pass.rst, load_request_bench.rst, thirteenth_pass.rst, twelfth_pass.rst, metal_change_trial.rst, job_error_bench.rst, release_1_1.rst, eleventh_pass.rst, tenth_pass.rst, ninth_pass.rst, eighth_pass.rst, seventh_pass.rst, sixth_pass.rst, fifth_pass.rst, fourth_pass.rst, third_clock_tree.rst, first_signoff.rst, second_clock_tree.rst, eco_detailed_route.rst,
  global_place_timing_driven.rst, sdc_port_budgets.rst,
  lane_regions.rst, synth_hierarchy.rst, scan_enable_tree.rst.
