Landings on the RAMs' supply bars
=================================

Up to release 1.1 the array's sign-off stayed open on one DRC rule,
M4.W.3, with 6,266 markers over the lanes' RAMs in release-06. The pending
row blamed the sign-off command for not drawing the RAMs' pins inside the
lane's GDS. The shapes that failed are the lane's own, and this record
shows it and gives the fix.

Cause
-----

The RAMs' supply pins are M4 bars 96 nm tall (``RECT 0.048 0.384 8.312
0.480`` under ``PIN VDD`` in the 128x64 RAM's LEF). M4.W.3 forbids an M4
height that is an even multiple of the 24 nm minimum, so the bars are
illegal in themselves. The lane's RAM grid joins its M5 straps to the bars
with generated vias whose M4 is cut to the bar: 216 x 96 nm with two cuts
(``via4_5_216_96_2_1``, 5,540 in release-06), and at the 19 places where a
strap runs past a bar's end, a three-cut array of the kit's V4 via whose
M4 is 212 x 96 nm. In the lane's own run each landing merges into the bar
that sign-off draws from the LEF, and the check takes the bar as the
abstract's. At the array the bar is not drawn, the landing stands alone
and fails. Any chip that takes the lane's GDS reads it the same way.

Fix
---

A stage after routing (``flow/lane/ram_landings.tcl``, between the routed
hold repair and the final stage) redraws each landing on a bar as a via
of our own: M4 72 nm tall (three times the minimum) and as wide as the
strap, flush with the bar's upper edge, with one cut of the strap's width
12 nm above the bar's lower edge and 36 nm below its upper edge
(V4.M4.EN.1). Its M4 and cut lie inside the bar and the strap. A strap
that runs past a bar's end gets no landing on that bar, because a landing
as wide as the strap would jut out of the bar and a narrower cut breaks
V4.M5.AUX.2. The stage stops if a bar is not 96 nm tall or a strap not
216 nm wide.

The first trial drew the landings in the grid stage itself (runs
lane-land-01 and lane-land-02). The router then stopped on 38 "Rect Only"
markers on M5 (lane-land-01): at the bar ends the old via stood 2 nm off
the strap's centre, and the new one, placed on the old via's centre,
stuck out of the strap. Placing each landing on its strap's centre and
leaving out the bar ends cleared that, and the lane's DRC passed
(lane-land-02). But the new grid shapes changed the lane's placement
from detailed placement on, and through the lane's views the top's
placement too: the top then overflowed global routing by 1,872 tracks
on 843 edges against 1,481 on 735 in release-06, and routed with five
pins over the slew limit (top-land-02). Drawn after routing, the new
shapes lie within the old vias' outlines, so no wire comes nearer to
anything, and the lane is otherwise byte for byte the released one
(lane-land-03: the placed and routed databases equal release-06's).

Result
------

.. list-table:: M4.W.3 and the landings
   :header-rows: 1

   * - figure
     - release-06
     - after (run)
   * - landings on RAM bars, M4 height
     - 5,540 two-cut, 96 nm; 19 three-cut, 96 nm
     - 5,539 one-cut, 72 nm; none at bar ends (lane-land-03)
   * - lane DRC (sign-off, drc)
     - pass
     - pass (lane-land-02, 40 of 198 windows; release-07 in full)
   * - array M4.W.3 markers
     - 6,266
     - 0 (top-land-02, 456 of 2,277 windows; release-07)

The array's trial reported "nothing fails under the pending row
tok_array:drc:rule/M4.W.3", so the row and ``make check-drc-rams``, which
stood in for it, are removed. With one cut per landing the lane's static
drop stays at 0.297% on VDD in release-07, as in release-06.

Not checked
-----------

The core grid's stacked vias from M2 to M5 land on M4 shapes 24 nm tall
with no enclosure of the V4 cut in either direction. The deck passes them
and they were left as they are.
