Top rebuilt: six streams, port buffers, scan behind the lanes, routed hold
==========================================================================

The first whole sign-off of the top (signoff-top-01, run record *Top
detailed route and first whole sign-off*) failed seven classes. This record
gives the causes found in its reports, the changes made for each, and the
rebuilt top (runs top-route-06 and top-route-07, commits 82b0d5e to
c7c5c01). The whole sign-off run on this layout is signoff-top-02, in the run
record *Top whole sign-off runs on the rebuilt array*.

Causes and changes
------------------

.. list-table::
   :header-rows: 1

   * - report line (signoff-top-01)
     - cause
     - change
   * - structure: 2 constant outputs (``in6_tready``, ``in7_tready``),
       644 unread inputs
     - the top declared all eight lane streams at six lanes and tied off
       the two without a lane, while the interface specification's "Ports"
       section has streams ``in<k>`` only for k below ``LANES``
     - streams 6 and 7 are ports only where ``TOK_STREAM6`` and
       ``TOK_STREAM7`` are defined. ``LANES`` defaults to the declared
       count, and elaboration stops where the two differ (RTL, commit
       82b0d5e).
   * - crossings: 6 unlisted crossings ``u_reset_stage.lane_ring_rst_q``
       (``ring_clk``) to ``g_lane[*].u_lane.ring_rst_n``
     - the ring reset enters each lane, which synchronizes it into ``clk``
       inside the macro
     - a ``[[crossing]]`` entry of scheme ``other`` whose reason names the
       lane's synchronizer, which the lane's own sign-off proves
   * - electrical: 1,197 ports meet logic with no buffer
     - the top's flow had no port buffers
     - the top's clock-tree stage buffers every port that meets logic
       (2,294 ports), by the same procedure as the lane
   * - equiv and rtl: 9 lane ``scan_in`` pins differ
     - the top's scan segments were stitched in front of the first lane
     - each segment now follows the last lane, so the lane pins keep their
       netlist drivers and only ``scan_out`` is rewired
   * - routing: 1,341 M4, 1,213 M6 and 277 M5 spacing markers at the lane
       pins
     - the top had been routed on a trial abstract with wider pin windows
       than the hand-off LEF
     - the top was routed again on the hand-off LEF, whose windows clear
       each pin by 0.08 um since commit fc3b167
   * - sdc, exceptions, constrained, clocks: ERROR, the timing audit ran
       over its 60 minutes
     - the audit traces each of the 2,884 ports on its own; at about a
       second a port a pass (a trial of the first pass, 336 ports in
       6 minutes) the two passes need about 100 minutes
     - ``patience = 3``; the bound on the ring reset also names the two
       clocks alone, as the lane's constraints do, instead of passing
       through the lane pins

Two more changes came from reading the new layout:

* Within a segment the flops of one clock net (a gate's output or the root
  net) now follow each other. Chain neighbours under different gates see the
  skew between the branches on every shift path. With the order by location
  alone, the hold repairs put in 10,037 + 11,978 + 4,892 buffers, the second
  stage stopping at its buffer limit; with the order by clock net,
  10,028 + 7,436 + 1,166.
* A hold repair on the extracted wires of the routed top (stage 5_3_hold,
  margin 14 ps), as the lane has, so that the FF hold margin covers the 4 to
  6 ps that timing across the hierarchy loses.

Results
-------

.. list-table:: The top from the flow's final report (extracted, ps)
   :header-rows: 1

   * - run
     - scan order
     - setup SS
     - hold SS
     - hold FF
     - hold buffers
   * - top-route-05 (signoff-top-01's layout)
     - by location, in front of the lanes
     - 93.4
     -
     - 3.6
     - 17,479
   * - top-route-06
     - by location, behind the lanes
     - 70.4
     - 45.6
     - 14.1
     - 26,907
   * - top-route-07
     - by clock net, behind the lanes
     - 109.0
     - 45.9
     - 16.0
     - 18,630

Both new routes closed with 0 router violations and 0 antenna faults on the
hand-off LEF. top-route-07 has 56,936 cells in its netlist (fill and taps
aside), 120,252 um2 of design area (54% of the core).

Most hold buffers sit on the input stages: the worst hold endpoint before
repair was ``g_stream[1].u_in_stage.held_beat[280]`` at -61.0 ps at CTS.
The stream inputs have a hold budget of 0 against the mean clock arrival,
and the west input stages are clocked up to 60 ps after that mean, behind
their clock gates. Clocking them earlier would save most of those buffers;
that is not done.
