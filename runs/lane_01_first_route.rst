First route of the lane
=======================

We took the placed lane of run place-01 through the new stages: clock tree
with hold repair at SS and FF, global route, detailed route on 8 threads,
fill and the final views. The tree builder gave clk 14,675 sinks, 694
buffers, 7 levels and 19 ps of skew (237 to 256 ps of insertion), and
ring_clk 207 sinks under 22 buffers. Each of the nine RAMs was hung on the
register leaf nearest its clock pins.

Global route
------------

With the usual reserve of 25% on every layer, the global route ended with 20
gcell edges one track over the reduced capacity, all on M6 and all at the
west edges of RAM ``u_in_fifo.g_ram[0]`` and ``u_val_fifo.g_ram[0]``. M6 as
a whole was filled to 45.15%, and every one of the 20 edges still had free
tracks in the reserve.

Over a RAM only M5 and M6 are free, and every horizontal net that crosses the
RAM rows uses M6, so the mouths of the pin channels are where M6 runs out.
M6 carries long straight wires and needs less reserve than the layers that
reach into pins. A reserve of 15% on M6 left 4 edges over, and 10% left none.

Detailed route
--------------

The first detailed route stopped with 691 violations after 5 rounds, and the
count no longer fell. Most of them were on M4: 293 metal spacing faults, 155
shorts and 102 end-of-line keep-out faults.

All but 11 lay in two columns, at x = 6.05 to 6.12 um (``u_in_fifo.g_ram[0]``)
and x = 274.75 to 274.83 um (``u_val_fifo.g_ram[1]``), along the whole height of
the RAM pins. A RAM pin is a 24 nm square on M4 at the RAM's west edge, and the
RAM's own M4 supply bars start 24 nm east of it. Where an M5 track crosses the
pin, the router drops a via on it, and the via's M4 enclosure reaches the
supply bar. Which RAMs suffer depends on where their edge falls against the
M3 and M5 tracks: moving the two RAMs by 24 and 12 nm left 3 violations. We
did not move them. Instead the global route stage puts a 0.1 um M5 obstruction
over each RAM's pin column, so that the router reaches the pins on M4 from the
west or from M3, and the route closed with no violation on the first try.

.. list-table::
   :header-rows: 1

   * - step
     - M6 reserve
     - pin column
     - overflow (edges)
     - router violations
   * - first try
     - 25%
     - open
     - 20
     - not run
   * - 
     - 15%
     - open
     - 4
     - not run
   * - 
     - 10%
     - open
     - 0
     - 691
   * - RAMs moved by 24 and 12 nm
     - 10%
     - open
     - 0
     - 3
   * - kept
     - 10%
     - M5 kept clear
     - 0
     - 0

The whole lane then ran from the floorplan to GDS in about two minutes. After
extraction it met setup at SS by 153 ps, and hold at FF by only 1.2 ps, with a
hold margin of 10 ps in the repairs (the sign-off timer read 2.1 ps). The run
record *Timing and electrical checks on the routed lane* follows that up.
