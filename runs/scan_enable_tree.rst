Scan enable tree
================

The placement at 1213f3a (-5.5 ps WNS) left ``scan_en`` as one net. Its report
of electrical limits showed::

  u_reg_port/samples[4]$_SDFFE_PN0P_/SE  320.00 185842.45 -185522.45 (VIOLATED)
  scan_en_port_buffer1156/Y             320.00 41523.70 -41203.70 (VIOLATED)

The port buffer drove all 12,505 SE and clock-gate SE pins. ``repair_design``
does not touch a net that case analysis holds constant, and the functional SDC
holds ``scan_en`` at 0, so the net that toggles in shift mode got no tree.

Fix
---

The placement stage lifts the case analysis on ``scan_en`` for its first
``repair_design`` and sets it again before timing repair. A second
``repair_design`` after ``repair_timing`` clears the slew that timing repair had
left on splitter and lane nets (59 pins up to 76 ps over the limit).

==============================  ==========  ==========  ==========
placement at 1213f3a            before      tree        tree, repair after
==============================  ==========  ==========  ==========
scan_en slew at SE pins, ps     185,842     within      within
slew violations                 many        59          26 (up to 4.7 ps)
WNS, ps                         -5.5        -8.5        -8.5
TNS, ps                         -45.1       -99.1       -100.7
==============================  ==========  ==========  ==========

The 26 pins left over the limit are on one net in lane 0's first distance
unit, by at most 4.7 ps, after the last legalization. The tree costs about 3 ps
of WNS and 55 ps of TNS, from its buffers in the band.
