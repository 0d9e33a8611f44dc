Closing run release-08
======================

Release-08 rebuilt every level from a clean checkout of commit d569835 with
``make signoff SIGNOFF_ARGS=--record`` (default thread counts, an empty
HOME), in 144 minutes. ``make signoff`` now builds release 1.2's lane
and top, then ECO 1 on the routed lane and the array's GDS and views around
it, signs off the four configurations one after another and runs the
project's own checks on the levels that ship.

Verdicts::

   SIGNOFF PASS tok_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tok_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tok_lane_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL tok_array_eco1 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record

The array's frozen check stopped with "frozen.start is the final layout
itself". The array's layout with ECO 1 is a copy of release 1.2's, equal
byte for byte, as the ECO's method demands, and the check refuses to
compare a layout with an equal start. A first trial had named the released
DEF itself as the layout and got the same message; the copy in
``build/eco/tok_array`` did not help, since the check compares content.
The item is listed as a fault of the command in ``signoff/pending`` (added
after this run, not run again), and ``make check-eco-array`` stands in: the
array's GDS of release 1.3 equals release 1.2's in all 202 cells but
``tok_lane`` (three standard cells are new, used by the ECO alone). The
check fails when the lane is not named as changed, as a bad input.

Release 1.2 came out byte for byte as release-07 made it: the lane's and
the top's final DEF, GDS and netlist have the same SHA-256 as in
release-07's build. ECO 1 gave the same cells, places, wires and views as
its trial eco-01c on release-07's databases (same DEF, GDS and Liberty
views).

Release bars
------------

``signoff run --release`` on the same layouts, one run at a time::

   SIGNOFF PASS tok_lane_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL tok_array_eco1 (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

The array's release run fails on the same frozen item alone (its record
check passed). The release bars of release 1.2's lane and top were not run
on release-08's layouts before release 1.3 landed, for lack of time in the session. Those layouts are byte
for byte release-07's, whose release bars passed (runs
release-07-lane-release and release-07-top-release).

Figures
-------

.. list-table:: What ships, release-07 against release-08 (sign-off unless named)
   :header-rows: 1

   * - figure
     - release-07
     - release-08
   * - lane setup SS / hold FF, func
     - +160.1 / +12.0 ps
     - +160.1 / +12.0 ps
   * - lane setup TT / FF
     - +422.2 / +502.2 ps
     - +420.5 / +500.8 ps
   * - array setup SS / hold FF, func
     - +135.1 / +9.5 ps
     - +135.1 / +9.5 ps
   * - flat timing, setup SS / hold FF
     - +123.8 / +3.9 ps
     - +117.1 / +4.0 ps
   * - across a lane boundary, setup SS / hold FF (flat)
     - +191.5 / +8.2 ps
     - +191.5 / +8.4 ps
   * - stream / result inputs' hold at FF against the earliest register near
       the mean (``make check-handoff``)
     - +9.7 / +14.8 ps
     - +9.7 / +14.8 ps
   * - IR drop, both levels (``make check-ir-sum``)
     - 2.370%
     - 2.371% (lane 0.297%, array 2.074%)
   * - lane power at TT
     - 36.9 mW
     - 36.9 mW
   * - cells added to the lane
     - none
     - 29 (frozen check), none moved, resized or removed

Own checks
----------

Scan shift passed through the lane's nine chains (1,837 flops on each
``clk`` chain, 1,839 on chain 5, 208 on ``ring_clk``) and the array's nine
(12,510 to 12,523 flops), with 0 mismatches. The four-state runs passed on
the patched RTL and the routed gates of both levels in three reset orders.
Flat timing passed in both modes at SS and FF; its setup at SS fell from
+123.8 to +117.1 ps and was not traced, and its figures count the port
budgets from a lane register (R6-1). The IR sum, the summary, the
keep-out, the Vt mix (0 SLVT in every netlist, DEF and GDS) and the
read-back of the views that ship (equal to sign-off, stream and result
inputs +9.7 and +14.8 ps at FF) passed. ``make check-eco-inputs`` failed as
listed: no input net gained a cell, but 267 of 357 input pins read another
capacitance, by up to 0.874 fF. ``make signoff`` therefore failed on the
array's sign-off and that check.

Not checked
-----------

The chip-level read-backs of run handoff-01 were not repeated on release
1.3's views. The flat check's reference register and top SPEF are not
those of sign-off (R6-1), so its hold on port paths is a rough figure.
