Clock tree and routing, first passes
====================================

These are the first runs of the stages after placement: the clock tree
(flow/4_cts.tcl), global and detailed routing (flow/5_route.tcl), the final
database with its extraction and GDS (flow/6_final.tcl), the ECO stage
(flow/7_eco.tcl) and the full sign-off run. Every stage times the func mode
at SS and FF together, with both corners' libraries of the three Vt flavours
and the macros' typical view in each. All runs used 7 threads on cores 8 to
14, since the placement stages were running on the others.

Clock tree
----------

The tree is built as follows:

- The ten SRAM clock pins are taken off ``core_clk`` before the tree is
  built, so the tree builder makes no macro tree for them. Afterwards each
  one is connected to the nearest leaf net of the ungated register tree
  (8 to 23 um from the leaf buffer), so that it is clocked with the registers
  that read and write it.
- BUFx12 (LVT) everywhere, leaf clusters of at most 24 sinks within 30 um,
  the tool's double-spacing rule on the root nets, and clock wires timed as
  M5 (``set_wire_rc -clock -layer M5`` in the flow settings).
- The func SDC is read again with ``::clock_tree_built`` set, so that the
  port budgets count from the registers' mean arrival at each corner.
- scan_en is released from its case analysis for ``repair_design`` only, since
  the resizer leaves constant nets alone. In the first pass that net still
  reached 12,455 SE pins from one BUFx4 (192 ns of slew in shift mode), and the
  repair put 207 buffers on it. The placement stage now builds that tree
  itself (f3c4fae).

The tree builder puts the 49 clock gates on a tree of their own (2 to 3
levels) and the ungated registers on one of 5 to 6 levels, then balances the
gated registers against the ungated ones. A gate's clock pin is therefore
early by the gate's delay plus its own subtree::

  Clock core_clk
   472.48 source latency u_load_unit/row_chunk_last$_SDFFE_PP0N_/CLK ^
  -187.61 target latency u_load_unit/u_skid_gate.u_icg/CLK ^

Every enable path loses those 285 ps plus the gate's setup (65 ps at SS). The
worst path after the tree ran from the ``pt_in_tvalid`` port, 450 ps after the
mean arrival, through four gates to the skid buffer's gate enable (-94 ps).
Four tree variants were tried on the same placement, timed before repair
(the SRAMs left unclocked, so the totals are lower than in the flow)::

  ===========================  =========  ========  ==========  ==========
  variant                      gate clk   reg clk   WNS (ps)    TNS (ns)
  ===========================  =========  ========  ==========  ==========
  ICGx1, clusters 24 / 30 um   190        471       -239.5      -74.7
  ICGx8DC                      193        449       -211.9      -107.1
  ICGx8DC, clusters 40 / 60 um 195        473       -232.1      -184.5
  as above, SLVT buffers       173        418       -172.7      -113.6
  ===========================  =========  ========  ==========  ==========

No variant moved the gate clock towards the registers by more than 25 ps, so
the stock ICGx1 and the LVT BUFx12 tree stay. The enable paths need registered
enables; commit 77194ec (skid buffer enables from registers only) came after
the netlist of these runs.

Hold buffers
------------

Hold repair after the tree put 12,898 buffers into the second pass (11,226 in
the first), 3.3% more cell area. In the first pass 4,899 of the 9,423 that
kept their names drive a scan input directly and 3,442 drive another hold
buffer, so most of them pad the QN to SI hops of the chains. The chains are
stitched by location and step between the subtrees of different clock gates
and the ungated tree, whose arrivals differ at each corner. Stitching each
chain within one clock branch should save most of them; that was not tried.

Routing
-------

Global routing found no overflow in either pass, with 20% of the M2 to M7
resources used (M2 29%, M3 32%, M7 2%) and 825 mm of wire.

The detailed route of the second pass (7 threads) converged to no marker in
1 h 19 min at a peak of 35.2 GB. After each iteration::

  29525, 4783, 3273, 114, 3, 0 violations; 687 mm of wire, 966,790 vias

Iteration 1 still had 1,746 end-of-line keep-outs on M2 and 758 spacing
markers on M3, against fewer than 60 of each above M4. The stage then stopped
at the fill, so nothing was written::

  [ERROR DPL-0050] No fillers found for RVTN.

The rows carry the implant of the Vt of their cells, and the stage had offered
the LVT fillers only. The fill now offers all three flavours, and the stage
writes 5_1_global.odb after global routing and 5_2_detail.odb after detailed
routing, so that a failure in the fill no longer costs the route. To shorten
detailed routing, global routing keeps more of M2 and M3 for pin access
(adjustments of 0.5 and 0.4 in place of 0.25).

Figures
-------

Slack is setup at SS and hold at the worse of SS and FF. The first pass used
the placement of 1213f3a (the fourth row of the runs table) and was stopped
before detailed routing when the netlist of cfa5389 replaced it. The second
pass used that of cfa5389 and lost its detailed route in the fill.

==============================  ==========  ==========  =========  ========  ==========  ===========  ======
stage                           WNS (ps)    TNS (ps)    hold (ps)  overflow  area (um2)  runtime      memory
==============================  ==========  ==========  =========  ========  ==========  ===========  ======
1: placed                       -5.5        -45         +40.2                28,458
1: tree, before repair          -239.5      -129,812    -101.7
1: tree, repaired               -78.6       -1,052      -8.6                 29,634      16 min       2.2 GB
1: global route, before repair  -88.5       -24,721     -20.1      0
1: global route, repaired       -23.5       -33         +8.1       0
2: placed                       -7.2        -74         +40.2
2: tree, before repair          -287.2      -115,039    -112.8
2: tree, repaired               -94.2       -502        -17.0                29,733      11 min       2.2 GB
2: global route, before repair  -219.0      -120,239    -22.6      0
2: global route, repaired       -82.4       -222        +8.6       0         29,800
==============================  ==========  ==========  =========  ========  ==========  ===========  ======

Not done
--------

The third pass, with the fill and the layer adjustments above, was started on
the same netlist and was stopped unfinished at the end of the session. No
routed database, final netlist or GDS exists yet, so the ECO stage and the full
sign-off run have not run. The netlist of these passes predates the
register-only clock-gate enables (77194ec) and the bucket manager's clock gates
(e901374), so the next pass starts again from synthesis.
