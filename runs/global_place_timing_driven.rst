Global placement without the timing-driven mode
================================================

The first placement run used ``global_placement -density 0.60 -timing_driven
-routability_driven`` on the scan netlist (106,628 movable cells, 16,772 scan
flops, RTL of the afternoon's first synthesis). It took 24 minutes 35 seconds on
8 threads. The same call without either mode took 48 seconds and stopped at the
same iteration (398).

The time goes into the placer's timing iterations. Each one now calls the
resizer's full rebuffering on every driver pin, and keeps the result::

  [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
  [INFO GPL-0101]    Iter: 245, overflow: 0.633, keep resizer changes at: 1, HPWL: 660212602
  [INFO RSZ-0038] Inserted 1234 buffers in 532 nets.
     Iter   |    Area   | Removed | Inserted |   Pins
        0 |     +0.0% |       0 |        0 |     99888
     9900 |     -0.0% |     444 |      228 |     89988

A stack taken in that phase::

  #2 rsz::Rebuffer::fullyRebuffer(sta::Pin*)
  #3 rsz::Resizer::findResizeSlacks(bool)
  #4 gpl::TimingBase::executeTimingDriven(bool)

Two more runs looked for a cheap way around it. With ``scan_en`` (16,833 loads)
set dont_touch, and then with ``-keep_resize_below_overflow 0`` (virtual
iterations), the first timing iteration had still covered only 9,900 of 99,888
pins after about ten minutes. Both were stopped.

Fix
---

Global placement runs routability-driven only, after ``remove_buffers`` as the
stock flow does. Timing is dealt with after legalization: ``repair_design``,
then ``repair_timing -setup`` on placement parasitics, then legalization again.
This also keeps the CI flow, which stops after global placement, near its time
budget.

=========================  ================  ===============
run                        global placement  result
=========================  ================  ===============
timing and routability     24 min 35 s       finished
plain                      48 s              finished
timing, scan_en untouched  over 10 min       stopped
timing, virtual            over 10 min       stopped
=========================  ================  ===============

Unchecked: whether the timing-driven mode would have given a better placed
slack than the repair after legalization. The slack of the first run was not
read before its chain stitching failed.
