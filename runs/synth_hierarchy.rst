Hierarchical synthesis
======================

The flow synthesizes with ``SYNTH_HIERARCHICAL = 1`` and a minimum kept size of
400 gate equivalents, so that every unit, each lane and each distance unit stays
a module of its own, while the synchronizers, clock gates and memory shells are
flattened. The floorplan reads each lane's area from the instances under
``g_datapath[l].u_lane`` to size its channel, and the per-module report of the
last ``stat`` is kept as build/flow/1_synth_area.txt.

A flat synthesis of the same RTL (1dd9e94, R = 1) was run beside it to see what
the hierarchy costs. Both netlists were timed at SS with the functional SDC and
no wires:

=====================  ========================  ========================
synthesis              hierarchical  flat
=====================  ========================  ========================
cells                  77,237        71,132
area with macros, um2  26,500        25,861
worst setup slack, ps  +133          +26
worst endpoint         u_load_unit/pt_in_tready  u_load_unit/pt_in_tready
=====================  ========================  ========================

Flat synthesis saves 8% of the cells and about 7% of the cell area, but leaves
107 ps less slack on the worst path, and its lane cells can no longer be told
apart for the channel sizing. We keep the hierarchy.

Unchecked: the comparison stops at the netlist. A flat netlist was not placed,
because the floorplan would then have sized the channels from the lanes'
registers alone.
