ECO on the routed database
==========================

Three tries at the ECO stage (flow/7_eco.tcl) on the first routed database
(e901374) decided that its timing fixes belong in the clock tree stage instead.

- Delaying the output queue entries' clock gates by two buffers gained 52 ps of
  setup into the entries (-32.7 to +19.0 ps), but their data inputs have short
  paths from the lane output registers, and hold repair then put 1,517 buffers on
  the entries' data pins, which sit on the same setup paths. Dropped.
- Moving the lane output valid and side registers' clock to the input net of their
  leaf buffer, then routing the seven changed nets, made the detailed router
  assign tracks to every net again (``Done with 396629 vertical wires``) and
  report ``Completing 30% with 1050786 violations`` in its first pass, because
  global routing leaves guides on every net. Stopped after 10 minutes.
- With the guides cleared on every net but the changed ones, 58 nets with their
  wires removed gave track assignment of 237 wires only, but the router's first
  pass still swept the whole die: 45 minutes on 4 threads, ending with 598
  markers. Stopped, to free the memory for the next full route.

The stage keeps the guide clearing, the extraction with via resistance and the
upsizing by extracted slews, and it runs only when the final database has a
violation. The lane and port-register clock edits moved to flow/4_cts.tcl, where
routing follows anyway. An ECO that needs routing costs about as much as a full
detailed route here, which is not yet checked to converge.
