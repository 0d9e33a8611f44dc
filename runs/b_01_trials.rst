Derivative B: lane B and the array's trials
===========================================

Derivative B puts release 1.3's function on three columns by two rows of a
squarer lane (plan in the specification, section "Derivative B"). Lane B was
laid out and routed first, and the array was then tried on B's floorplan
with lane B's views. The trials gate the rest: global and detailed routing
of the array at the worst places, and the array's static drop with the six
lanes' loads. All runs below used commit 6ec4a60 or 1e644d0 in a working
build, the placer-router at 4 threads (8 for detailed routing).

Lane B
------

The lane is laid out from ECO 1's patched lane netlist on 395 rows,
174.636 x 106.650 um (18,624.9 um\ :sup:`2`, goal 18,700), at 53.0%.
The four input RAMs stand at the west end and the five output and offsets
RAMs at the east end, half of each group against the north edge and half
against the south edge. The edge signal pins are all on M6.

In the first lane (run lane-b-01) both edges' pins leant north, to the top
80% of the height (55% left too few M6 slots for the 374 east pins: 325).
The second (lane-b-02) keeps the inputs there and puts the results and the
ring pins in the south 80%, where they face the band in both rows of the
array. Both routed with 0 violations.

.. list-table:: Lane B against release 1.3's lane (the flow's final figures)
   :header-rows: 1

   * - figure
     - release 1.3 lane
     - lane-b-01
     - lane-b-02
   * - setup, func SS
     - +160.1 ps (sign-off)
     - +133.7 ps
     - +161.3 ps
   * - hold, func FF
     - +12.0 ps (sign-off)
     - +13.3 ps
     - +12.9 ps
   * - router violations
     - 0
     - 0
     - 0

Lane-b-02's sign-off (run lane-b-03, ``signoff run signoff/tok_lane_b.toml
-j 4`` on commit 1e644d0) passed every check but the record, which a new
configuration fails until a run with ``--record`` writes its row. That run
was not made, since B stopped::

   SIGNOFF FAIL tok_lane_b (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   error run: runs/signoff.csv has no row for tok_lane_b: run once with --record, and commit it

Its figures: setup +171.5 ps at SS and hold +12.1 ps at FF in both modes,
18,625 um\ :sup:`2`, 36.8 mW at TT, 0.248% of static drop fed at the
array's M7 landings, 42,250 cells at synthesis.

The array on lane B
-------------------

The array's floorplan puts lane k in column k % 3 and row k / 3 with 12 um
channels and strips. Row 0 stands mirrored (MX). Its origin is 11.974 um,
the value below 12 um that puts its mirrored M6 pins on the array's M6
tracks, and ``make check-lane-tracks-b`` shows 0 of 720 pin shapes off track
on each of the six lanes. On a copy of the floorplan with row 0 at the
released origin rule (11.904 um) the check fails: 697 pins of each mirrored
lane lie 58 nm past a track, 6 nm short of the next one, as the review
predicted. The keep-out stands at (0.35 W, 0.5 H) over channel C0-1 in the
band.

.. list-table:: Trials of the array (global routing stage)
   :header-rows: 1

   * - run
     - change
     - overflow (edges)
     - worst place
   * - top-b-01
     - band 48 um, lane B's placed abstract
     - 2,726 (M6 1,684)
     - 236% at (193.8, 160.7), C0-1 at the keep-out
   * - top-b-02
     - band 48 um, lane B's routed views
     - 2,118 (M6 1,231)
     - 220% at (192.7, 160.7)
   * - top-b-03
     - band 53.216 um (the die goal's 5.376 um added)
     - 21 (M6 18)
     - 151% at (212.0, 155.0)
   * - top-b-04
     - as top-b-03, lane B's results facing the band (lane-b-02)
     - 47 (M6 40)
     - 157% at (212.0, 127.7)

Top-b-01 was not judged further. The placed abstract has no clock tree, so
the lane's ``clk`` pin carried 3,571 fF, the tree's leaf buffer took 2.2 ns
of slew, and the repairs added 11,000 hold buffers against a clock that no
routed lane has.

All overflow of top-b-02 lay in channel C0-1 and at its junctions with the
band, the bins at the keep-out above 90 tracks each (12 um bins, horizontal
overflow)::

    156.0 ...............54##......
    120.0 ...............11##......
    108.0 ...............4897......

The south channel, the east strip and channel C1-2 showed none. Over the
keep-out only M6 runs across the band, and C0-1 meets the band under it, so
the column-0 lanes' results turned east there on one horizontal layer.
Growing the band by the 5.376 um that the die goal allows (290.304 um tall,
165,988 um\ :sup:`2`, 1.97 to 1) took the overflow to 21 edges. With the
results facing the band, 47 edges remained, all single tracks, nearly all
at gcells beside the lanes' M6 pin windows in C0-1 that global routing
counts with no capacity, so the stage was allowed to go on
(``GRT_ALLOW_CONGESTION``) and detailed routing was to judge them.

Detailed routing of top-b-04 stopped after seven passes with 9,919
violations (16,834, 12,701 and 9,919 after the last three)::

   router violations: 9919
   Error: detail_route.tcl, 44 9919 router violations left

.. list-table:: Where top-b-04's violations lie
   :header-rows: 1

   * - place
     - violations
   * - channel C0-1 beside row 0 (lanes 0 and 1)
     - 5,093
   * - channel C0-1 beside row 1 (lanes 3 and 4)
     - 3,530
   * - the band at the keep-out
     - 922
   * - C0-1's junction with the north channel
     - 93
   * - elsewhere (C1-2, strips)
     - 277

They are end-of-line keep-outs (3,420), shorts (3,037), end-of-line
spacing (1,448) and cut spacing (1,116), on M5 (3,265), M3 (2,462) and M7
(1,623), the channel's vertical layers. Channel C1-2 carries the same kinds
of nets (one lane's 374 results up to the band, the next lane's 323 inputs
from the outer channel) and routed nearly clean. In C0-1 the results cannot
go on up on M3 and M5, because the keep-out closes M1 to M5 where the channel
meets the band, so they change layers inside the 12 um channel, beside the
facing pin windows of two lanes.

The cure would be a wider C0-1, but the top's channels may be at most
12 um wide, and the die goal's 3,085 um\ :sup:`2` over the planned outline
went to the band, without which the band overflowed by 2,118 edges. We
therefore stop B at this trial, as the plan provides. Release 1.3 stands.

The array's clock at the trial
------------------------------

Top-b-04 built the stock tree from ``clk`` at the middle of the south edge
(x 285.9 um), with the lanes as sinks. Its figures at the clock-tree and
global-route stages (the trunk over lane 1 on M7 that the plan names was
not built):

.. list-table::
   :header-rows: 1

   * - figure
     - top-b-04
     - aim
   * - ``clk`` insertion at SS, latest top register
     - 503.2 ps
     - at most 400 ps
   * - earliest sink (a stream input stage)
     - 211.7 ps
     -
   * - hold cells, clock-tree and global-route stages
     - 2,164 (687 and 1,477)
     - at most 4,000
   * - setup SS / hold FF after repair at global route
     - -14.9 / +9.6 ps
     -

The array's static drop
-----------------------

Trial ir-b-02 ran sign-off's power and IR checks (``--only power,ir``) on
top-b-04's routed database (its violations aside) with B's bumps, 25 a
rail, printed by ``flow/top/bump_sources.py``, and release 1.3's mesh (M8
and M9 straps 2 um wide, a pair every 6.144 um, the kit's widest at its
spacing). Sign-off counts a hardened lane's power only from a passing run of its own
on the same GDS (the levels check). Lane B's run failed its record item, so
the first routed trial (ir-b-02) counted no lane power at all (0.55%, not a
figure). Trial ir-b-03 named ECO 1's lane, whose GDS and run passed in
release-08 and whose function is lane B's, so each lane counted with the
36.91 mW of that run (lane B's own run read 36.8 mW)::

   drop/VDD pass 1.4403 % (at most 2.25), 10.1 mV at g_lane[4].u_lane (253.608, 222.119)
   drop/VSS pass 1.4547 % (at most 2.25), 10.2 mV at g_lane[4].u_lane (254.207, 221.609)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (release-08)
     - B, ir-b-03
   * - bumps a rail
     - 36
     - 25
   * - power at TT
     - 242.8 mW
     - 246.4 mW
   * - array's drop, VDD / VSS
     - 1.839 / 2.074%
     - 1.440 / 1.455%

The drop is lower than release 1.3's, where the plan had scaled it up to
2.8 to 3.0% for the fewer bumps. Why was not traced: release 1.3's worst
point lies in lane 1 (124.7, 104.8) and B's in lane 4 (253.6, 222.1), and
no comparison of the two grids' current paths was made. The mesh therefore needed no change, and the trial passes the gate.

What was not run
----------------

Lane B's and the array's sign-off as configurations were not run to an end
for the array (``signoff/tok_array_b.toml`` needs a routed array). The
array's hand-off views, the project's own checks on B's levels and a trunk
for the clock were not built. CI runs lane B through placement with the
placed level's checks and the early sign-off of both of B's levels.
