Release 1.0
===========

Release 1.0 hands ``avellino_fps`` to chip integration from the ninth pass's
ECO database. The block is not signed off: the electrical check is open on 22
SE pins and one capacitance miss (signoff/pending), after three forms of the
ECO route (eco_detailed_route.rst). Every other check of the sign-off command
and every own check passes.

Build
-----

- A clean clone of 82d9804 with an empty build folder ran ``make final``
  (synthesis to the final GDS, 2 h 2 min on 8 threads).
- The ECO commit b1e2ad4 was pulled into the same checkout, and ``make -k -j2
  signoff`` ran the ECO stage, the hand-off views, the sign-off command and the
  own checks (2 h 30 min). Between 82d9804 and b1e2ad4 only the ECO stage's
  scripts and documents changed, so make kept the stage 1 to 6 outputs.
- The pending row for slack, which no longer failed, was removed in b0024c9
  and pulled, and ``signoff run signoff/avellino_fps.toml --release`` ran on
  the same build. ``make -C tests check-views`` read the views back.

Every figure of the README and of ninth_pass.rst comes from these runs. The
flow and RTL of the release are those of b1e2ad4 (RTL 5737641).

Verdicts
--------

========================================  =====================================================
run                                       verdict
========================================  =====================================================
``make final`` (82d9804)                  final GDS, no router violation
``make signoff`` (b1e2ad4)                SIGNOFF FAIL: 26 passed, slack failed on its stale
                                          pending row alone, electrical open
``signoff run --release`` (b0024c9)       SIGNOFF FAIL: 27 passed, electrical
                                          failed (open items fail the release)
``signoff run --only lock`` (ef20de2)     lock passed, in the working checkout
own checks                                all passed (below)
views read back (tests/views)             pass, 6 read-backs
========================================  =====================================================

The release run ended::

   FAIL  electrical   5 of 13 items passed, 769 s
   PASS  slack        36 of 36 items passed, 770 s
   SIGNOFF FAIL avellino_fps (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars allow nothing open, so the electrical check that the normal
run reports as open fails there. The 27 checks that passed include the bench
(16 of 16), gate-level bench (24 of 24), coverage (99.5% of lines, 98.6% of
branches), mutants (30 of 30 and 20 of 20), equivalence, slack (36 of 36),
DRC, LVS, IR drop (2.51% on VDD, 2.08% on VSS), clocks and the record.

Own checks
----------

==============================  =============================================
check                           result
==============================  =============================================
sample latency (tests/latency)  at most 4 cycles in three runs, limit 8
four-state run (tests/xcheck)   no control output unknown after reset
scan flush (tests/scan_flush)   16 chains, 12,472 flops, 0 wrong bits
SLVT and gated shares           18.76% and 94.04%
held operands                   0 toggles in the idle and quarter loads
power ratios (tests/power)      idle 7.3%, quarter load 18.0%, 98.0% annotated
clocks (tests/clocks)           core_clk 319.8 to 426.9 ps, 107.1 ps skew
views (tests/views)             LEF and GDS agree, models within 0.00 ps of
                                the block at SS, TT and FF, SDC read with no
                                warning in both modes
==============================  =============================================

Views built
-----------

``make views`` (part of ``make signoff``) wrote into build/flow/views:

- avellino_fps.gds, the layout with filler and tap cells
- avellino_fps.lef, the abstract
- avellino_fps_slow.lib, avellino_fps_typical.lib and avellino_fps_fast.lib,
  with an early model of each
- avellino_fps.v and avellino_fps_physical.v, the netlist without and with
  physical cells
- avellino_fps.spef
- avellino_fps_func.sdc and avellino_fps_shift.sdc

What failed or went unchecked
-----------------------------

- The electrical check is open: 22 SE pins of the load unit over 0.32 ns at
  FF (0.335 ns at worst), and ``u_selector/_08766_/Y`` at 25.14 fF against
  23.04 fF. The release bars therefore fail, and the block is not signed off.
- The lock check is not applicable in the build's checkout, which has no copy
  of the locked limits beside it. It passed in the working checkout.
- The build ran from two commits of one checkout (above), not from one commit.
- The netlist with physical cells was written only. GDS shapes other than pins
  and M7 are left to the sign-off command's DRC and LVS.
- The SRAM figures (power, timing) rest on typical-only models and are
  estimates.
