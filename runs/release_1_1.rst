Release 1.1
===========

Release 1.1 hands ``avellino_fps`` to chip integration signed off, from the
ECO database of the eleventh pass (eleventh_pass.rst). It replaces release
1.0, whose electrical check was open.

Build
-----

- A clean clone of 13dfb9b with an empty build folder ran ``make -k -j2
  signoff`` (synthesis to the ECO stage's GDS, the hand-off views, the
  sign-off command and the own checks, 5 h 25 min on 8 threads).
- ``signoff run --record`` on the same build renewed runs/signoff.csv
  (0864c54), and ``signoff run --release`` then ran on the same build and
  checkout. ``make -C tests check-views`` read the views back.

The RTL is that of 5737641, and the flow that of 13dfb9b, which is unchanged
in the tag.

Verdicts
--------

========================================  =====================================================
run                                       verdict
========================================  =====================================================
``make signoff`` (13dfb9b)                SIGNOFF PASS: 28 passed, make status 0
``signoff run --record``                  SIGNOFF PASS: 27 passed, record written
``signoff run --release``                 SIGNOFF PASS: 28 passed
``signoff run --only lock`` (13dfb9b)     lock passed, in the working checkout
own checks                                all passed (eleventh_pass.rst)
views read back (tests/views)             pass, 6 read-backs
========================================  =====================================================

The release run ended::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS avellino_fps: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock, frozen, rebuilt, levels and faults checks have nothing to judge in
this configuration and checkout, and the kit has no antenna rules. The figures
of the README and of eleventh_pass.rst hold for the release.

Views
-----

``make views`` (part of ``make signoff``) writes the GDS, the LEF, a late and an
early Liberty model at SS, TT and FF, the netlist with and without fillers,
the SPEF and the SDC of each mode into build/flow/views, as described in the
integration notes. The SRAM timing and the power figures rest on the macros'
typical-only views and are estimates.
