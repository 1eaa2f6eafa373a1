Lane regions for global placement
=================================

The first full placement (R = 2, 94,822 synthesized cells, channels of 29.8 um)
left the south lanes outside their channels. The picture showed lane 0's channel
almost empty and lane 1's full, and a count of each lane's cells by position gave::

  lane 0: 9205 cells, 7% in channel, centroid (119.8, 46.8)
  lane 1: 9191 cells, 7% in channel, centroid (171.4, 39.9)
  lane 2: 9193 cells, 42% in channel, centroid (65.7, 123.3)
  lane 3: 9198 cells, 54% in channel, centroid (109.4, 137.9)

Lane 0 sat in lane 1's channel (x = 98 to 128 um) and lane 1 east of the tiles.
A lane reads 256 bits from its banks but sends two 104-bit records east to the
selector and splitter, so the placer pulls its later stages towards them. The
point stream pins were also packed into the middle 55 um of the west and east
edges (``PPL-0100 Group of size 579 placed during fallback mode``), and the load
unit sat in the band instead of the west strip.

Fix
---

The floorplan makes one region per lane channel, between the halos, and global
placement puts each lane's cells in its region's group. A first try with
inclusive regions failed legalization (``DPL-0036``, 191 load unit and bucket
manager cells that the placer had put inside the channels), since the detailed
placer keeps other cells out of a region. The regions are exclusive now, and the
global placement stage removes them before legalization, so that repair
buffers and legalization are not bound by them. The stream pins are spread
evenly over their whole edges, in bit order.

After the change every lane had 100% of its cells in its channel at the CI
check, and tests/check_floorplan.tcl now requires 80%.

=============================  ==============  =============
placement (R = 2)              before          after
=============================  ==============  =============
lane cells in own channel      7, 7, 42, 54%   100% each
WNS at placement, ideal clock  -17.3 ps        -44.1 ps
TNS                            -74.8 ps        -491.7 ps
failing endpoints              not counted     63
=============================  ==============  =============

The slack got worse. The worst path now runs from ``u_store_unit/hold`` on
the east side to ``u_load_unit/load_left`` in the west strip: about 220 ps of
its 990 ps are wire buffers (``wire4674``, ``wire1371`` to ``wire1373``). The
bucket manager holds 33 of the 63 failing endpoints (-284 ps), the load unit 7
(-166 ps), the store unit 22 (-35 ps), the lanes 1. Both changes came in one
run, so the share of each in the loss is not known; the load unit's move to the
west edge follows from the spread pins, as the floorplan intends.
