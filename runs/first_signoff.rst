First full sign-off run
=======================

We ran the sign-off command in full on the first routed database of the current
RTL (e901374, flow of 831af5b): ``signoff run signoff/avellino_fps.toml -j 8``
with ``layout = 6_final``, both modes, at SS, TT and FF. It took 28 minutes. The
verdict was ``SIGNOFF FAIL``, with 25 checks passed, slack and electrical open on
pending rows, and clocks and record failed.

Checks that passed
------------------

lock, size, structure, design, bench, crossings, equiv, coverage, lvs, grid,
placement, power, gatesim, macros, parasitics, corners, ir, routing, drc, mutants,
rtl, constrained, exceptions, sdc and goals. antenna, frozen, rebuilt, levels and
faults had nothing to judge. The tool's notes that qualify a pass:

::

  N/A   antenna      the kit has no antenna rules
  PASS  equiv        6 of 6 items passed, 122 s
          note: compared only with scan_en = 0
  PASS  rtl          7 of 7 items passed, 1354 s
          note: not a full proof: 4 of 39742 compare points rest on 20000 random cycles
  PASS  lvs          7 of 7 items passed, 318 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  power        4 of 4 items passed, 732 s
          note: the power of fakeram_256x128, fakeram7_256x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

Figures: lines 99.5% and branches 98.6% covered, static IR drop 1.63% (11.4 mV),
no DRC violation and no router marker, 86,985 placed cells, 58.7% utilization,
122.2 mW in the workload run (84.3 mW of it in the macros, an estimate).

Misses
------

::

  OPEN  slack        29 of 36 items passed, 869 s
          fail setup/func/SS: -0.032651 ns (at least 0), g_datapath[1].u_lane/out_side$_SDFFE_PN0N_/QN to u_store_unit/g_entry[2].entry[157]$_DFF_P_/D; 380 of 26318 endpoints miss, by 3.647 ns in all
          fail hold/func/SS: -0.010363 ns (at least 0), scan_in[12] to u_store_unit/g_entry[0].entry[7]$_DFF_P_/SI; 2 of 26316 endpoints miss
          fail hold/func/FF: -0.002548 ns (at least 0), u_load_unit/lane_wdata[335]$_SDFF_PN0_/QN to g_lane[2].u_bank1/u_macro/wd_in[79]; 4 of 26316 endpoints miss
  OPEN  electrical   1 of 13 items passed, 867 s
          fail slew/func/SS: 183 pins over; worst u_selector/_09137_/A1 0.43 ns (at most 0.32)
          fail capacitance/func/SS: 1 pins over; worst u_selector/_07446_/Y 25.11 fF (at most 23.04)
  FAIL  clocks       12 of 16 items passed, 1704 s
          fail port_skew/func/SS/core_clk: 0.072664 ns (at most 0.05), u_load_unit/skid_rec[168]$_DFFE_PP_/CLK at 0.3373, mean 0.41; 842 of 1455 port registers over
          fail slew/func/TT: 92.632 ps (at most 60), g_datapath[1].u_lane/read_side[2]$_SDFFE_PN0N_/CLK; 94 of 12456 pins over
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for avellino_fps: run once with --record, and commit it

Diagnosis
---------

- Setup. All but about 30 of the 380 endpoints are output queue entries fed by the
  lane output valid and side registers through the splitter's compaction. The
  entries' gated clock arrives about 40 ps before the lanes' clock, and those
  registers' own inputs have 99 ps or more to spare.
- Slew. The flow extracted without via resistance and its ``repair_design``
  estimates its own wires, so on the routed database it found 33 of the misses. The
  global-route estimate had put these nets well under the limit.
- Port skew. The 842 registers are exactly the load unit's skid and beat
  registers, behind two clock gates and a clone of each that placement repair had
  made. Their subtrees put them 45 to 90 ps ahead of the mean of 0.41 ns, the clones
  most.
- Clock slew. Leaves of 24 sinks within 30 um carried about 55 fF of wire, and the
  far pins saw up to 106 ps at TT.
- Record. The first run has no row in runs/signoff.csv yet.

Fixes
-----

The tree and everything after it are built again (flow/4_cts.tcl,
flow/5_route.tcl): leaves of at most 12 sinks within 15 um, a buffer of its own
for each lane's output valid and side pair on the input net of its leaf buffer,
delay buffers on the clock pins of clock gates whose port registers arrive more
than 20 ps early, and slew and capacitance repaired at global route with 30% and
20% to spare. The routed
stages estimate the wires before they read the SDC, so that the port budgets
refer to the register that sign-off finds nearest the mean.

An ECO on this database that moved the lane registers' clock and then repaired
was stopped: after the clock edit the detailed router reassigned every net's
tracks and reported about a million markers in its first pass, so a routed ECO
costs a full detailed route here. An earlier try that delayed the queue entries'
clock instead needed 1,517 hold buffers on their data pins and was dropped.
