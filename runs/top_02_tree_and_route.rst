Top clock tree and routing
==========================

The top now runs past placement with the routed lane's views (LEF and SS and
FF Liberty from the hand-off). The clock tree takes each lane's ``clk`` pin as
a sink with the insertion delay of the lane's view, so the lane pins are
clocked about 280 ps ahead of the top's own registers. Global route and its
repairs close timing at both corners. Detailed routing does not close yet,
so there is no GDS of the top.

.. list-table:: Timing by stage (ps)
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - placed, ideal clocks
     - +131.0
     - -7.8
     -
     -
   * - clock tree and repair
     - +92.2
     - -46.0
     - +341.4
     - -35.3
   * - global route and repair
     - +107.9
     - +33.3
     - +338.6
     - +10.6

TNS is 0 at every stage for setup, and 0 for hold after global route. The
``clk`` tree reaches the lane pins at 303 ps and the top's registers at up to
553 ps, and ``ring_clk`` spans 326 to 402 ps.

Crosstalk buffering
-------------------

The first global route stopped with 1,282 gcell edges over capacity. Its
repair had buffered nearly every long net of the top. It had found 13,835
nets that run into or over the lanes, put 18,351 buffers into 16,339 nets,
and the global route then gave up on congestion.

The router buffers nets that run over a hardened block or into one against
crosstalk, which no limit of ours asks for. We turned those cures off for the
top (the setting is in the tool layer). Timing-driven placement then added
16.8% of cell area in buffers instead of 59%. Global route then left 2 edges
over capacity (on M5), and the incremental route after its repairs passed.

Hold buffers
------------

Hold repair is the largest change to the top. It took 9,673 buffers after
the clock tree, where it stopped at its buffer limit, and 7,806 more after
global route. The worst endpoints are the input stages' port registers, whose
gated clock arrives about 55 ps after the mean arrival that the input budget
counts from, the lanes' value and offset outputs into the merges, and the
scan inputs of the top's own chains::

   in2_tdata[138] -> g_stream[2].g_used.u_in_stage.held_beat[138]   -69.2 (FF, before repair)

Detailed routing
----------------

.. list-table:: Router violations after four rounds
   :header-rows: 1

   * - floorplan
     - violations
     - where
   * - middle channel blocked beside row 1
     - 640
     - the crossing below the block, the west edge beside rows 0 and 1
   * - blocked beside rows 0 and 1
     - 601
     - lane corners where a stream or the results turn into a channel
   * - pins 4 um clear of the corners
     - 299
     - the lanes' south pins (270 shorts)

The remaining shorts sit on the lanes' M5 pins along their south edges, eight
to sixteen per lane. The lane's abstract closes M4 to M6 from 0.042 um below
its south edge, which covers the pins' whole length, so the router meets each
pin inside the obstruction. One example is a short on M6 between net
``_05569_`` and lane 1, from (165.685, 81.216) to (165.754, 81.248) um.

An abstract that stops its obstruction at the edge (or leaves the south pins
open) should clear most of them. The other 29 lie at the north-east corner of
lane 5, where the results leave for the east pins.

Not done
--------

The detailed route stage fails on these violations, so the final database,
the GDS merge with the lane's layout and a whole sign-off run of the top were
not reached. The bump list in the sign-off configuration was made from the
power grid of this floorplan and has not been through the ir check. The FF
timing above uses the lane's FF view. The lane's TT view was missing from the
hand-off folder during these runs.
