Derivative B: the second floorplan, with the lane grid east of the keep-out
==========================================================================

B's first floorplan stopped at the array's detailed routing, with 8,623 of
its 9,919 violations in channel C0-1 where it meets the band under the
keep-out (run record *Derivative B: lane B and the array's trials*). The
second floorplan keeps lane B as routed in lane-b-02 and moves the whole
lane grid east, so that the keep-out stands inside column 0's part of the
band (specification, section "Derivative B, second floorplan"). These runs
built the array on lane B's routed views in a working build, the
placer-router at 4 threads (8 for detailed routing), on commits f6447fb to
3dc1d1a. The nets at each cut were counted from global routing's guides by
``scripts/channel_use.py``, against the raw tracks there (no strap or pin
taken off).

The floorplan
-------------

``flow/b/top/floorplan.tcl`` now moves the grid's start east in steps of the
0.192 um grid until channel C0-1 starts at least 4 um east of the keep-out.
The step lands at 69.888 um: the keep-out's box is (200.428, 125.260) to
(240.428, 165.260) um and C0-1 starts 4.096 um east of it. The die is
629.760 x 290.304 um, 182,822 um\ :sup:`2`, 2.17 to 1, against the goal of at
most 184,000 um\ :sup:`2` and 1.8 to 2.2::

   lane grid from x 69.888 um: channel C0-1 starts 4.096 um east of the keep-out
   array 629.760 x 290.304 um (2.17 : 1), lane 174.636 x 106.650 um, 6 lanes
   keep-out (200.428 125.260) to (240.428 165.260)
   channels: west area 69.888, column 0-1 11.988, column 1-2 11.988, east 11.988, south 11.974, row 0-1 53.216, north 11.814

``clk`` enters the south edge at x 343.836 um, the M5 track under the
middle column's lane clock pins. Each row's west pins run from the outer
channel inwards as the far lanes' outer bits (column 2's outermost), then
column 0's stream, then the 101 bits of each far lane whose lane pins lie
nearest the band, so that the band's share of the inputs comes down C0-1 and
C1-2 in equal parts.

Trials
------

.. list-table:: Global routing at the cuts (nets / raw tracks, row 0 side)
   :header-rows: 1

   * - run
     - change
     - overflow
     - C0-1 at the band
     - C1-2 at the band
     - south channel at the keep-out
     - detailed routing
   * - top-b-06
     - grid east, pins split by the west order
     - 0
     - 713 / 1,103 (M3 336 / 333)
     - 505 / 1,103
     - 423 / 747
     - stopped at 4,254 violations (iteration 5)
   * - top-b-07
     - as top-b-06, C0-1 beside the band 30% less capacity on M3, M5, M7,
       result pins within the band
     - 7,468
     - 726 / 1,103
     - 469 / 1,103
     - 405 / 747
     - not run
   * - top-b-08
     - every input stage in a region over the west area, up to the lanes'
       edge
     - 75,159
     -
     -
     -
     - not run
   * - top-b-09
     - the input stages of streams 2 and 5 in the west area, 12 um clear of
       the lanes' edge pins
     - 0
     - 627 / 1,103 (M3 312 / 333)
     - 529 / 1,103
     - 371 / 747
     - not run
   * - top-b-10
     - the input stages of streams 1, 2, 4 and 5 in the west area, 12 um
       clear of the lanes' edge pins
     - 0
     - 603 / 1,103 (M3 306 / 333)
     - 606 / 1,103 (M3 306 / 333)
     - 400 / 747
     - 0 violations

Top-b-06 met the plan's split of the pins, but not of the nets. Global
routing took 713 nets through C0-1 where it meets the band against 505 in
C1-2, with M3 there at 101% of its raw tracks, while the south channel ran
at 57%. Detailed routing fell from 12,110 violations to 3,240
and rose again to 4,254 in its fifth iteration, 2,592 of them in the two
20 um squares at C0-1's junctions with the band and 612 beside lane 2's
results in the east channel at the band, and was stopped.

Cutting C0-1's capacity beside the band (top-b-07) moved no net: global
routing overflowed there by 7,468 instead. The nets were sorted by what they
join, and 360 of the 713 joined no lane pin at all: they ran between the
input stage of stream 2 and its repeaters. The placer had put the stages of
streams 2 and 5 inside C0-1, half way from their ports to their lanes
(1,297 cells of stream 2 at x 245.8 to 251.7 um and y 11.6 to 115.3 um), and
their wires filled the channel where it meets the band.

The stages were then held in the west area by an inclusive region. Flush
with the lanes (top-b-08) the placer packed every stage against lane 0's and
lane 3's west edges (median x 68.7 to 71.4 um), over those lanes' input
pins, and global routing overflowed by 53,460 horizontal tracks down that
edge. With the region ending 12 um west of the lanes, the stages of streams
2 and 5 (top-b-09) cleared C0-1, but stream 1's stage moved into it (444
cells). With the stages of all four far streams in the region (top-b-10),
the two vertical channels carry the same load where they meet the band, and
detailed routing ended clean::

   C0-1 at the band, row 0 side             all       603    1103    55%  (11.988 um)
   C0-1 at the band, row 1 side             all       616    1103    56%  (11.988 um)
   C1-2 at the band, row 0 side             all       606    1103    55%  (11.988 um)
   C1-2 at the band, row 1 side             all       611    1103    55%  (11.988 um)
   band through the keep-out                all       592    3319    18%  (53.216 um)
   south channel at the keep-out            all       400     747    54%  (11.974 um)
   north channel at the keep-out            all       392     736    53%  (11.814 um)

   [INFO DRT-0199]   Number of violations = 316.
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The plan counted about 475 nets at each junction. The counts above are
higher because a buffered input or result is counted once for each of its
nets that crosses the line, and a repeater in the channel near the band
splits one bit into two such nets. The tightest place after global routing
was (436.6, 172.1) um, C1-2's west side where it meets the band below row 1,
at 123% of what detailed routing can fill, and detailed routing cleared it.

Top-b-10 with the stock clock tree: setup +46.8 ps at SS and hold +5.2 ps at
FF (the flow's final figures, func mode), 119,375 um\ :sup:`2` of cells at
65% of the die, detailed routing in 6 minutes at a peak of 3.6 GB. The tree
reached the top's registers at a mean of 533.5 ps at SS at the tree stage,
against the aim of 400 ps; the trunk of the plan is the next step.

What was not checked here
-------------------------

The counts are the router's guides against raw tracks, not the tracks that
straps and pins leave free, so they rank the channels rather than bound
them. Timing of lane 2's and lane 5's stream inputs against the lane's
0.40 ns input budget is judged by the array's sign-off, not by this record.
