Port budgets in the mode where the limits give none
===================================================

The first early sign-off run on the stitched global placement failed in
``exceptions`` and ``sdc``::

  FAIL  exceptions   2 of 3 items passed
        fail reasons: 8 of 26 exceptions have no reason (a comment of three words or
        more right above or after it, or -comment): set_max_delay at
        constraints/avellino_fps_func.sdc:74, set_false_path at ...:75, ...
  FAIL  sdc          17 of 21 items passed
        fail input_delay/func: scan_in[0], scan_in[10], ... no [[timing.port]] gives
        input_ns (the SDC has [0, 0] ns as written at SS)
        fail input_delay/shift: ldreq_ready, smp_ready: no [[timing.port]] gives
        input_ns (the SDC has [0, 0.35] ns as written at SS); pt_in_tdata[0], ...

Two causes. The reset exceptions had their comment above a ``set`` line and a
blank line, which the checker does not take as the exception's own comment. And
the locked limits budget the functional ports in ``func`` only and the scan ports
in ``shift`` only, while the SDCs also gave delays to the functional ports in
shift mode and to the scan ports in functional mode.

Leaving those delays out, as a second run did, moved the failure to
``constrained``::

  FAIL  constrained  15 of 19 items passed
        fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], ...
        fail output_delay/shift: 608 outputs have no set_output_delay: ldreq_data[0], ...

So every port needs a delay in every mode, and every delay needs a budget.

Fix
---

``signoff/avellino_fps.toml`` adds ``[[timing.port]]`` entries for the open
cases, which only tighten the locked ones: the functional ports keep their
functional budgets while shifting, and the scan ports get 0.5 ns of a core
period in functional mode (0 ns was refused as ``max above 0``). The SDCs give
those delays, and each exception now has its comment directly above it.

===========================  ============  ===========  =================
run                          exceptions    sdc          constrained
===========================  ============  ===========  =================
first                        2 of 3        17 of 21     19 of 19
delays left out              3 of 3        21 of 21     15 of 19
entries added, 0 ns scan     3 of 3        19 of 21     19 of 19
entries added, 0.5 ns scan   3 of 3        21 of 21     19 of 19
===========================  ============  ===========  =================

The last row is from the early run in CI on the placement of the R = 2 RTL.
