Top placement at six lanes
==========================

The first top placement had eight lanes and left 1,844 gcell edges over
capacity after global route, along the east strip where lanes 6 and 7 sent
their results down to the merges. We moved the top to ``LANES`` = 6 and
placed it again. The floorplan now counts the lanes in the netlist and puts
lane k in column k / 4 and row k % 4, so lanes 0 to 3 fill the west column and
lanes 4 and 5 rows 0 and 1 of the east column. The outline, the channels, the
band and the keep-out are those of the eight-lane floorplan.

.. list-table:: Floorplan with the routed lane's abstract
   :header-rows: 1

   * - item
     - value
   * - lane
     - 326.538 x 56.970 um
   * - die
     - 689.472 x 324.480 um (2.12 : 1)
   * - channels
     - 12.018 to 12.150 um, band 48.054 um
   * - keep-out
     - 40 x 40 um centred at (241.3, 162.3) um, 4.08 and 3.97 um inside the band
   * - east pins
     - y 142.186 to 222.240 um, above lane 5

Cause
-----

With six lanes the east strip cleared, but the middle channel beside row 1
overflowed instead. The lane brings all its outputs out in the lowest 22 um of
its east edge (``val_*`` at y 1.2 to 22.2 um, ``off_*`` and ``ring_*`` up to
22.3 um). The outputs of lanes 0 and 1 therefore both climb the 12 um channel
beside lane 1 to reach the merges in the band, and lane 5's inputs enter the
same stretch from the west. Counting the global route guides at y = 110 um in
that channel gave 614 nets from lanes 0 and 1 alone (256 + 240 value, 65 + 53
offset), against about 750 vertical tracks on M3, M5 and M7. The global route
report put every overflowed edge there. Its tightest area, from (337.4, 92.3)
to (339.7, 94.6) um, asked for 146% of what detailed routing can fill.

The timing-driven placement also left its repeaters along the straight route
up the channel (about 450 cells per 10 um of height there), which pinned those
nets to it. Capping the cell density in the channel at 20% made it worse
(204 edges), because the repeaters then stood at the channel's ends.

Fix
---

The middle channel holds no cells from the bottom of row 0 to the top of row 1,
the crossing between them included (a hard placement blockage, its rows cut like
those under the keep-out). The repeaters and hold buffers of those nets then
stand in the south strip, the channels east and west of the crossing and the
band, and the router takes part of lane 0's outputs east along the channel
between rows 0 and 1 and up over lane 5 on M7. Blocking only the stretch beside
row 1 cleared global route too, but moved the crowding into the crossing below,
where detailed routing left 640 violations. The east pins were moved off the
strip beside lane 5, to the free part of the span around mid-height, and every
stream and result pin keeps 4 um from a lane's corner.

.. list-table:: Global route after placement
   :header-rows: 1

   * - run
     - top cells
     - middle channel beside row 1
     - edges over capacity
     - placed WNS (ps)
     - WNS after global route (ps)
   * - eight lanes
     - 25,674
     - open
     - 1,844
     - -84.2
     - -98.7
   * - six lanes
     - 20,447
     - open
     - 67
     - +107.2
     - +42.6
   * - six lanes, density cap 20%
     - 20,447
     - capped
     - 204
     - +116.3
     - +70.8
   * - six lanes, new RTL
     - 28,191
     - open
     - 356
     - +132.7
     - +35.1
   * - six lanes, new RTL
     - 28,191
     - blocked
     - 0
     - +125.6
     - +92.2
   * - six lanes, routed lane views, rows 0 and 1 blocked
     - 26,281
     - blocked
     - 0
     - +131.0
     - +123.5

The channels were sized in *SPLIT_PART tokenizer array: specification*,
section "Routing supply", with a 25% global-routing margin. With a layer adjustment of 0.25 on M2 to M7 the placed top overflows
11,032 edges, nearly all vertical (M3, M5, M7) in the middle channel and the
east strip, so the top routes with no adjustment. There is no spare capacity
in those channels, and the lane's pin placement is what costs it: outputs
spread over the whole east edge would halve the load beside row 1.

Ring reset
----------

The eight ``ring_rst_n`` paths missed by 82.6 to 84.2 ps because nothing at the
top bounded them. They leave a ``ring_clk`` register in the reset stage, and
the lane's view checks its ``ring_rst_n`` pin against ``clk`` as well, since
the lane synchronizes it into ``clk``. The top now bounds that crossing to the
2000 ps that the lane leaves outside it, without clock latency, and drops its
hold check. The ``ring_clk`` check at the same pin stays as it was. The path
from ``u_reset_stage.lane_ring_rst_q[0]`` to ``g_lane[0].u_lane/ring_rst_n``
then meets the 2000 ps bound with 1,689.9 ps of slack, with the library's
setup time of 72.2 ps taken off the bound.

Early sign-off
--------------

The early sign-off run on the placed DEF, with the routed lane's Liberty,
passed all that it judges (lock, taps, exceptions, constrained endpoints and
the SDC), over 54,098 timed endpoints with 24 of them under the ring reset
exception::

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF PARTIAL tok_array (not signed off): 5 passed

Not checked
-----------

The floorplan check script still expects eight lanes in four rows, so it fails
on the six-lane top and was not run. The east pins keep the 120 um span around
mid-height that the pin table gives, but only its upper 84 um is used.
