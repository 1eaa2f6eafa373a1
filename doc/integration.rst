Avellino-FPS integration notes
==============================

These notes are for the SoC team that places ``avellino_fps`` and connects it
to the NoC port, the perception sequencer and the register bus. The ports and
registers are specified in the Avellino-FPS interface note.

Clocks and resets
-----------------

- ``core_clk`` runs at 1.0 GHz. ``cfg_clk`` runs at 200 MHz and is asynchronous
  to it, at any phase. The crossings inside the block need ``core_clk`` to run at
  more than 4 and less than 15 times the frequency of ``cfg_clk``, and
  ``core_clk`` must not stop while ``cfg_clk`` runs. The specification derives
  the range under "Clocks, resets and test".
- ``core_rst_n`` and ``cfg_rst_n`` are active low and may be asserted
  asynchronously. Each must stay low for at least 16 cycles of its own clock.
  They are synchronized inside by two flops, and the core's reset is
  registered once more in each unit, so the register port leaves reset two
  ``cfg_clk`` cycles and the core three ``core_clk`` cycles after its pin
  rises.
- Either reset may be applied alone. The outcome of each is given in the
  specification under "Clocks, resets and test". After a core reset, the
  sequencer must finish or cancel the loads of the abandoned job before
  software starts a new one, because the streams carry no job identifier.

Sequencer duties
----------------

The perception sequencer owns the point storage in SoC memory. It must:

- answer every load request with exactly the requested number of records of
  that bucket, in the order in which they left on ``pt_out`` under that
  ``tdest``, or in sweep order for the root's first load;
- keep every record of ``pt_out`` under its ``tdest``, replacing a bucket's
  records when the bucket is loaded again;
- take samples from ``smp_``. The engine holds at most two samples and waits
  when both places are taken;
- take store beats without waiting for a load on ``pt_in`` to end, because
  ``pt_in_tready`` stays low while both banks are full and ``pt_out`` is
  stalled.

The engine never requests a bucket whose store beats are still outstanding, so
the sequencer needs no ordering of its own between the two streams.

Timing budgets at the boundary
------------------------------

============================= =========== =====================================
Interface                     Budget      Note
============================= =========== =====================================
``pt_in_*``, ``pt_out_*``     450 ps      in and out, against ``core_clk``
``ldreq_*``, ``smp_*``        350 ps      in and out, against ``core_clk``
``reg_*``                     2.0 ns      in and out, against ``cfg_clk``
``scan_*``                    3.0 ns      shift mode only
============================= =========== =====================================

Budgets count from the mean clock arrival at the block's registers. Every
output comes from a register and every input meets one register stage or the
enables of the output skid buffers, so the budgets hold at any SoC wire length
within them. Drivers are taken as BUFx4 and loads as 10 fF on the point
streams and 5 fF elsewhere.

Placement and pins
------------------

The die is 262.656 x 198.720 um, with a core of 258.336 x 194.400 um. Pin
places below are the abstract's (seventh pass; the floorplan stage that
places them has not changed since).

======================================== ======= ===== ==================================
Pins                                     Edge    Layer Span
======================================== ======= ===== ==================================
``pt_in_*`` (579)                        west    M4    y = 2.3 to 196.4 um
``pt_out_*`` (587)                       east    M4    y = 2.3 to 196.4 um
``ldreq_*``, ``smp_*``, ``reg_*``,       north   M5    x = 209.0 to 259.5 um
``cfg_clk``, ``cfg_rst_n``
``core_clk``, ``core_rst_n``             south   M5    x = 123.4 and 124.4 um
``scan_*`` (33)                          south   M5    x = 128.5 to 132.1 um
``VDD``, ``VSS``                         top     M9    12 straps each, 4.0 um wide
======================================== ======= ===== ==================================

Signals use M1 to M7. On M7 the abstract leaves a stripe of 7.168 um in every
21.504 um open for the SoC's camera-to-NPU bus, a third of the tracks. M8 and
M9 carry the supply mesh, whose M9 straps are the block's supply pins.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and its supply pins are
the M9 straps, twelve for each rail at a pitch of 21.504 um. The IR-drop target
is 3% per rail for the block, and the SoC's own drop adds to it. The sign-off
analysis feeds each rail at the bump sites that the block expects from the
SoC, not along the whole straps:

- a square array of 6 x 5 bumps at a pitch of 43.008 um (two strap periods),
  centred at x = 22.288 + 43.008 i and y = 11.536 + 43.008 j;
- ``VDD`` where i + j is even and ``VSS`` where it is odd, 15 bumps a rail;
- pads of 16 um, each centred midway between a ``VDD`` and a ``VSS`` strap,
  so that one strap of its own rail and one crossing of its own M8 and M9
  straps lie under every pad.

signoff/bump_sources.py writes these sites into the sign-off configuration as
feed points every 2 um along the strap under each pad, from the routed DEF,
and stops if a pad has no strap of its rail under it. A bump array of another
pitch must keep its pads over the straps of their own rail, and a larger pad
only lowers the drop.

With straps of 1.6 um on M8 and M9, the fourth pass dropped 3.49% on ``VDD``
and 2.82% on ``VSS`` fed at these bumps, against 1.61% and 1.24% fed along the
whole straps. The worst places lay in the west half over lanes 0 and 2, beside
the ``VDD`` straps that have no bump and take their current through M8. The
grid therefore has M9 straps of 4.0 um, the widest that lies under a pad beside
the other rail's strap, and M8 straps of 2.0 um, the kit's widest M8 wire. With
them the sixteenth pass (release 1.3) drops 2.51% on ``VDD`` and 2.10% on
``VSS`` at 125.6 mW with the macros, in the sign-off command's static analysis.
The macros are counted at 5 mW for each 256x128 macro and 8 mW for each
256x256 macro.

The power of the three loads was measured on the sixteenth pass's ECO database
with its extracted wires (tests/power), with the bench's activity replayed
into the netlist over the window given. The clock network row holds the clock
buffers, inverters and gates with the wires they drive, and the other rows the
rest of the cells. The SRAM figures are an estimate, since their models are
typical only, and the ratios leave them out.

.. table:: Power at TT, 0.7 V, 25 C with the bench's activity

   ===================================  ========================  =======================  ====================
   Power (mW)                           Back-to-back              Quarter load             Idle
   ===================================  ========================  =======================  ====================
   Clock network                        12.658                    4.571                    3.333
   Other cells, internal                21.274                    3.364                    0.940
   Other cells, switching               13.070                    1.441                    0.048
   Other cells, leakage                 0.262                     0.261                    0.270
   Standard cells                       47.264                    9.636                    4.591
   SRAM macros (10), estimate           28.189                    28.202                   28.189
   Total                                75.453                    37.837                   32.780
   Standard cells against back-to-back  100.0%                    20.4%, limit 45%         9.7%, limit 15%
   Pins annotated, at least 95%         97.8%                     97.8%                    97.8%
   Bench run                            ``test=workload`` seed 1  ``test=quarter`` seed 1  ``test=idle`` seed 1
   Window (core cycles)                 551 to 2599               1317 to 5413             2290 to 4290
   ===================================  ========================  =======================  ====================

Test
----

In ``shift`` mode both clocks run at 100 MHz and ``scan_en`` is high. The block
has 16 chains: chain 0 holds the 176 ``cfg_clk`` registers, chains 1 to 15 the
``core_clk`` registers, 829 or 830 each (12,617 flops in all, spare flops
included). The kit's scan flop has only an inverted output, so a chain inverts
the data when it has an odd number of flops, which the chains of 829 do (1, 2,
4, 6, 7, 9, 11, 12 and 14). ``scan_out`` is tied
low in the RTL and connected at scan insertion.

Hand-off views
--------------

``make views`` writes them to build/flow/views from the final database:

==================================== ============================================
File                                 Content
==================================== ============================================
``avellino_fps.gds``                 layout with filler and tap cells, and no
                                     metal fill, which neither the kit nor the
                                     flow offers for ASAP7. The SRAMs are empty
                                     cells named as the kit's.
``avellino_fps.lef``                 abstract with pins, and obstructions over
                                     the whole die on every layer that the block
                                     uses. M7 leaves a stripe of 7.168 um in
                                     every 21.504 um open for the SoC bus.
``avellino_fps_slow.lib``            late timing model at SS, 0.63 V, 100 C
``avellino_fps_slow_early.lib``      early timing model at SS
``avellino_fps_typical.lib``         late timing model at TT, 0.70 V, 25 C
``avellino_fps_typical_early.lib``   early timing model at TT
``avellino_fps_fast.lib``            late timing model at FF, 0.77 V, 0 C
``avellino_fps_fast_early.lib``      early timing model at FF
``avellino_fps.v``                   netlist, fillers and taps left out
``avellino_fps_physical.v``          netlist with fillers and taps
``avellino_fps.spef``                parasitics from the kit's one set of
                                     extraction rules, with via resistance, for
                                     every corner
``avellino_fps_func.sdc``            constraints of the ``func`` mode, which
                                     stand alone. Port delays count from the
                                     clock edge at the port and include the mean
                                     clock arrival at SS in ``-max`` and at FF
                                     in ``-min``.
``avellino_fps_shift.sdc``           constraints of the ``shift`` mode, written
                                     alike
==================================== ============================================

Each corner has a late and an early model. The late model gives the latest
clock-to-output change of every output and is read for setup. The early model
gives the earliest change and is read for hold, for example with
``read_liberty -max`` and ``read_liberty -min`` in OpenSTA. Their setup and hold
constraints and clock tree arcs are the same. OpenSTA's ``write_timing_model``
writes a single clock-to-output table per output, the late one, and has no
option for the early values. We therefore take its model for the structure and
the load tables, and move every clock-to-output table so that it passes through
the block's own late or early arrival at the port's load in the SDC (10 fF on
the stream ports, 5 fF elsewhere). Its own late tables had also been 7.5 to
15.5 ps later than the block's arrival there at SS. At other loads the tables
follow the output driver's own delay table.

The models carry the block's OCV derates, which are 5% on cells and nets and
10% on the SRAMs, early and late. A setup or hold arc folds the block's clock
path and data path into one value, and a derate that the top applies to that
value cannot recover the block's late data against its early clock. Without its
derates, the SS model was 33 ps optimistic on the setup of ``pt_in_tvalid`` and
19 ps on its hold. The models thus reproduce the block's signed-off timing, and
the top must not derate their arcs again. In OpenSTA this means
``set_timing_derate`` of 1.0 on the cell ``avellino_fps`` for cell delays and
checks. Because ``write_timing_model`` leaves ``set_timing_derate`` out, each
arc of its model is moved by the derates' effect measured in the same session.
The check of the views compares both models of each corner with the routed
netlist and SPEF under the func SDC with its derates, on the setup, hold and
clock-to-output of eight ports, and allows 5 ps.

Each corner's models are written in a session of their own, so that the fast
models do not take the slow clock-to-output, and from the SDC without its
driving cell, which would otherwise count into every arc. The views' SDC gives the mean ``core_clk`` arrival at the registers as
458.9 ps at SS and 275.7 ps at FF in the sixteenth pass, and the mean
``cfg_clk`` arrival as 96.9 and 54.5 ps, which the SoC's tree must allow for.

SRAM models
-----------

The ten macros are the kit's fakeram models, which have one typical timing
view. Their timing is therefore an estimate with a 10% derate, and so is every
figure that rests on them.
