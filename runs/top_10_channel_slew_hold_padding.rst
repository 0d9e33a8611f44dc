Top slew in the channel between rows 0 and 1, and hold repair to its margin
==========================================================================

The routed top of release-04 failed sign-off's electrical check on 24 pins
over the 0.32 ns slew limit at SS, and carried 7,319 hold cells against the
aim of 4,000. This record gives the cause of both, the trials, and the
changes kept (commits 2b1088b and 2d6211d). Each trial rebuilt the top from
its floorplan on the lane of this session's rebuild of commit a63cb8f, which
reproduced release-04's top exactly (23 pins in the flow's final report,
7,319 hold cells). Figures are the flow's final report on extracted wires
unless they name sign-off (``signoff run ... --only electrical,slack``).

Cause of the slew misses
------------------------

Every pin over the limit is the input of a repeater at x 350 to 356 um in
the channel between rows 0 and 1, fed from the repeater before it at x 250
to 290 um. These nets carry the inputs of lanes 4 and 5 along that channel
to the junction with the middle channel. Comparing each net's wire length
in the routed database before and after the routed hold stage::

   _05965_   79.1 um  ->  219.1 um
   net5707   79.2 um  ->  219.1 um
   net15297 115.7 um  ->  251.2 um
   (17 nets longer by more than 20 um, all in that channel)

None of the 17 had a changed pin. The routed stage's slew repair had put 8
buffers into the same channel (x 258 to 305 um), and its global reroute
then found the channel over capacity and led the untouched nets round
through the bottom channel and M7 over lane 0, 130 um longer. The same
happens a step earlier: the global-route stage repairs slew, then setup and
hold, and its closing reroute, which the router reported with an overflow
of 173 before it led nets round it, comes after the slew repair has run.
Global routing counts the channel at its full track count; the router put
its tightest area at the junction, at 132% of the tracks that detailed
routing can use there.

Cause of the hold cells
-----------------------

The global-route stage found 387 ends under the 10 ps margin (the worst at
3.3 ps) and added 4,882 delay cells, 12 an end, most of them ``HB1xp67`` in
chains in front of and behind the stream inputs' port buffers. The
placer-router's hold repair also pads ends that already meet the margin
narrowly (tools/README.rst, *Top hooks*). On the placement of trial
top-slew-03 the stage added 4,168 cells with that padding and 802 without
it (a probe of that stage alone).

Trials
------

.. list-table:: Trials on the same lane (flow's final report; sign-off where named)
   :header-rows: 1

   * - run
     - change
     - pins over 0.32 ns at SS (worst)
     - setup SS / hold FF, ps
     - hold cells
   * - rebuild of a63cb8f
     - none (release-04's flow)
     - 23 (0.525 ns); sign-off 24 in release-04
     - +137.6 / +11.7
     - 7,319
   * - top-slew-02
     - two rounds of slew repair after the global-route stage's reroute
     - 12 (0.456 ns)
     - +140.6 / +11.7
     - not counted
   * - top-slew-03
     - top-slew-02 and a 5 um strip open for cells beside lanes 4 and 5 in
       the middle channel
     - 0; sign-off: 0
     - +137.2 / +9.8; sign-off +147.7 / +10.0
     - 7,106
   * - top-slew-04
     - top-slew-02 with a global-route slew margin of 30% (was 15%)
     - 0; sign-off: 0
     - +142.6 / +11.8; sign-off +155.0 / +11.8
     - 7,297
   * - top-hold-02
     - top-slew-04, hold repair stopping at its margin
     - 13 (0.599 ns)
     - +147.8 / +5.5
     - 2,603
   * - top-hold-03
     - top-hold-02, the routed slew repair sizing drivers in place first
     - 7 (0.553 ns)
     - +147.8 / +5.5
     - 2,603
   * - top-slew-05
     - top-hold-03 and the strip of top-slew-03
     - 0
     - +134.3 / +9.2
     - 3,108
   * - top-slew-06
     - top-hold-03 and a fifth of the horizontal capacity (M2, M4, M6) of
       the channel between rows 0 and 1, x 180 to 362 um, held back at
       global route
     - 0; sign-off: 0
     - +152.3 / +9.9; sign-off +164.5 / +7.6
     - 2,443

In top-hold-02 the global-route stage left 16 nets over the routed margin,
and the routed stage's 16 new buffers brought the detours back. Sizing the
drivers in place (top-hold-03) mended 17 of 21 such pins before any buffer,
but rerouting the sized drivers' own nets in the full channel still
detoured three of them by 130 um. Only the capacity held back in the
channel (top-slew-06) or cells beside the east lanes' pins (top-slew-05)
took the detours away; the first changes no floorplan and leaves fewer
hold cells, so it is kept.

Changes kept
------------

* Global route: ``GRT_REGION_ADJUSTMENTS`` holds back 20% of M2, M4 and M6
  in the channel between rows 0 and 1 from x 180 um to the east lanes'
  edge. ``GRT_SLEW_MARGIN`` is 30%, and two rounds of slew repair follow
  the stage's own reroute (``GRT_SLEW_ROUNDS``).
* Routed hold stage: the drivers of nets over ``ROUTED_SLEW_MARGIN`` are
  sized up in place (buffers and inverters, two steps a round, three
  rounds), and only what is left is buffered.
* Hold repair at the top stops at the margin that the flow gives (10 ps at
  the tree and global route, 5 ps routed).

The closing run release-05 (README) gives the figures of the kept flow from
a clean rebuild.
