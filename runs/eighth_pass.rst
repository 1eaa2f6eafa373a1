Eighth pass: the ECO check loop, and a rebuild to sign-off
==========================================================

The eighth pass rebuilt the block from a clean checkout on a new machine and
ran the ECO stage with its buffer phase and corner spacing check in ``make
signoff`` for the first time. The buffer phase did not settle, and the ECO
database that sign-off read was built from the threshold voltage swaps alone.

Build
-----

A clean clone of a52a452 with an empty build folder ran ``make final`` on 8
threads, synthesis to the final GDS in 1 h 56 min. Every stage repeated the
seventh pass's figures (seventh_pass.rst), since no script of those stages has
changed since 47d69c1: setup -16.4 ps at global route after repair, and the
detailed route converged as before::

   [INFO DRT-0199]   Number of violations = 23672.     (first iteration)
   [INFO DRT-0199]   Number of violations = 0.         (last iteration)
   [INFO DRT-0267] cpu time = 08:31:42, elapsed time = 01:08:21, memory = 29324.68 (MB), peak = 32863.94 (MB)

The final database missed setup by 27.0 ps at SS (TNS -338 ps) and hold by
15.9 ps at SS and 9.1 ps at FF in the flow's extraction, as on the seventh pass.

The ECO stage of 6e5f091 then ran with its buffer phase and the corner spacing
check loop. It stopped after 1 h 30 min with four router markers between two
rerouted nets, and built no database (eco_detailed_route.rst, "The check loop
in the eighth pass").

Sign-off
--------

The stage 1 to 6 outputs were copied into a second build folder with a clone of
6e5f091, marked current with ``make -t final`` (the inputs of those stages are
the same in both commits), and ``ECO_BUFFERS=0 make eco views`` and ``make -k
-j2 signoff`` ran there. Since 0bda7e3 the stage runs the swaps alone without
that setting, so that build is what ``make signoff`` gives now. The stage made
the seventh pass's 332 swaps and left 49 kinds of violation for the buffer
phase. Sign-off ended::

   SIGNOFF OPEN avellino_fps (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check passed: the run's figures match runs/signoff.csv, which the
seventh pass wrote.
The lock check is not applicable in that folder, which has no copy of the
locked limits beside it; signoff/avellino_fps.limits.toml in the checkout is
the locked file. The open items are the seventh pass's:

- slack: hold -2.29 ps at FF and -0.014 ps at TT on one endpoint, ``scan_in[8]``
  to lane 1's ``g_distance[0].u_distance/s1_side[0]`` SI, in both modes;
  setup met at every corner.
- electrical: 39, 43 and 47 SE pins of ``net5799`` over the 0.32 ns slew limit
  at SS, TT and FF (0.383 ns at worst), and ``u_selector/_08700_/Y`` at
  23.15 fF against 23.04 fF at FF.

The own checks in the same run all passed:

==============================  =============================================
check                           result
==============================  =============================================
sample latency (tests/latency)  at most 4 cycles in three runs, limit 8
four-state run (tests/xcheck)   no control output unknown after reset
scan flush                      16 chains, 12,472 flops, 0 wrong bits
SLVT and gated shares           18.79% and 94.04%
held operands                   0 toggles in the idle and quarter loads
power ratios                    idle 7.3%, quarter load 17.9%, 97.9% annotated
clocks                          core_clk 313.6 to 426.3 ps, 112.8 ps skew
views read back (tests/views)   pass, 6 read-backs, run after the sign-off
==============================  =============================================

What failed or went unchecked
-----------------------------

- The buffer phase, which repairs both open items, did not settle and is not
  part of ``make signoff`` (eco_detailed_route.rst). Its capacitance buffer and
  hold buffers were therefore not judged by sign-off on this pass.
- The sign-off run read a build folder whose stage 1 to 6 outputs came from a
  clean build of a52a452, copied rather than rebuilt. No release was made from
  it, and ``signoff run --release`` was not run.
- The hand-off views were read back by ``make -C tests check-views`` in the
  same folder after the sign-off run. The netlist with physical cells was
  written only, and GDS shapes other than pins and M7 are left to sign-off's
  DRC and LVS.
- A probe on the ECO database (OpenSTA with the full SPEF, not a stage of the
  flow) found two swaps that keep every wire and reach the hold endpoint at
  FF: the capture register ``s1_side[0]`` from SDFHx1 in L to R gained 3.3 ps
  of hold (its setup slack stays above 400 ps), and its leaf buffer with the
  three single-sink delay cells above it in SL gained 5.8 ps, with the
  worst setup unchanged. A first try of the capture swap in the ECO stage
  swapped 48 registers but kept this one in L, and left hold at FF at -5.0 ps
  in the stage's extraction; it was not committed, and the cause (most likely
  the setup reserve read on the SI pin from ``scan_in[8]``) was not traced.
