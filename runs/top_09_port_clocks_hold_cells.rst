Top hold buffers: port registers ahead of the mean, delay cells for hold
======================================================================

The routed top of release-03 carried 14,359 hold buffers, 27% of its
placed cells. Most of them sat on the stream inputs, about five BUFx2 in
series on a bit. This record gives the cause, the two changes to the clock
tree stage and to hold repair, and a trial of a clock trunk of our own that
was not kept. Every figure comes from the same placement (the flow rebuilt
from commit 19a96bb), once with the scripts of that commit and once with the
changes.

Cause
-----

A stream input has a hold budget of 0 against the mean clock arrival, and
the input stages' port registers were clocked at that mean. The timer still
found them about 60 ps short at CTS (``in2_tdata[138]`` into
``g_stream[2]``'s ``held_beat[138]``, -69.2 ps at FF in top-route-07),
because the reference register nearest to the mean shares only the first
buffers of the tree with an input stage. The 5% derate then counts early
against late on the rest of about 340 ps (FF) of latency. Hold repair had
only plain buffers, since the platform's dont-use list bars every ``*xp*``
cell and with it the kit's hold cells ``HB1xp67`` to ``HB4xp67``, and it
stopped at its buffer limit at CTS (10,085 buffers, -28 ps left).

Changes
-------

* Port registers. After the tree, the clock pin of each input stage's gate
  whose registers mostly take a stream input (12 gates, 3,852 registers) is
  moved up the tree to the first net that is clocked ``PORT_CLOCK_LEAD``
  (35 ps at SS) ahead of the mean, with clock buffers in front of the pin
  taking up what that net is early. The 12 port registers without a gate
  are left alone: moved singly onto a trunk net, one ended 61.5 ps ahead
  of the mean in sign-off's extraction, over the 58.8 ps window.
* Port buffers. A stream input's port buffer becomes the smallest hold
  cell that meets hold there, or the largest that leaves 150 ps of setup
  (1,288 became ``HB4xp67``).
* Hold repair. The three repairs (CTS, global route, routed) may use the
  hold cells, and none may resize a port buffer. ``val_tready``'s buffer
  had become an ``HB1xp67`` and cut setup to the output slices' gate to
  +44 ps.
* Routed hold margin. ``ROUTED_HOLD_MARGIN`` is 5 ps instead of 14.
  Sign-off's FF hold equalled the flow's final figure in release-03 (16.2
  against 16.1 ps). Flat timing read the paths through a lane pin better
  than the top with the lanes' views did, so the old 4 to 6 ps allowance
  belongs to the lane, not to the top. On the new layout flat timing gives
  10.7 ps, the same as the top's own figure, and 19.8 ps through a lane
  pin. ``HOLD_MARGIN`` stays at 10: at 5 the port buffers came out smaller
  and the total rose to 2,406.

Results
-------

.. list-table:: Before and after, same placement (ps)
   :header-rows: 1

   * - figure
     - before
     - after
   * - latency SS, mean of the top's registers (sign-off / flow final)
     - 517.7 (release-03) / 509.5
     - 505.0 / 496.5
   * - latency SS, input stages / merges / slices (final)
     - 505.9 / 510.9 / 512.7
     - 466.1 / 510.7 / 512.4
   * - lane clk pins SS (final)
     - 285 to 295
     - 285 to 293
   * - port registers from the mean, sign-off's extraction, SS / FF
     - 18.7 at most (release-03)
     - -46.6 to +20.2 / -30.4 to +17.1 (window 58.8)
   * - hold buffers CTS / global route / routed
     - 10,085 (limit) / 2,839 / 1,431
     - 500 / 1,463 / 29
   * - hold buffers in the final netlist
     - 14,359
     - 1,996
   * - into the input stages / merges / output slices / scan hops / other
     - 12,873 / 413 / 688 / 367 / 18
     - 1,546 / 98 / 238 / 101 / 13
   * - cells (fill and taps aside)
     - 52,909
     - 40,490
   * - setup SS, flow final / sign-off
     - +143.4 / +143.9 (release-03)
     - +137.6 / +146.9
   * - hold FF, flow final / sign-off
     - +16.2 / +16.1 (release-03)
     - +10.7 / +10.5

Both routes closed with 0 router violations, hold cells included.

Clock trunk, not kept
---------------------

A trunk of our own was tried: a spine of BUFx24 up the middle channel with
a buffer at each channel crossing, runs along the channels every 60 um, a
tap for each group of sinks (by 80 um square, gate or register, port or
not) and one beside each lane's clk pin, the tree builder on the tap and
gate nets, and delay chains to balance the groups. On the flow's clock
wire estimate each trunk stage took 55 to 85 ps, so the farthest gated
groups (the west strip's north end and the east merges, about 640 um from
the port) came to 680 ps before balancing, against 548 ps for the stock
tree, and the balanced tree reached 728 ps. Taking the lanes off the stock
tree did not lower the top's latency either (627 ps), so its latency is set
by the distance to the far gates and not by the lanes' insertion. The aim
of 400 ps is out of reach for this floorplan with either tree.

Not done
--------

The whole sign-off run, DRC and LVS of the new GDS were not run. The
electrical item ``slew/*`` in ``signoff/pending`` no longer fails, and
sign-off fails the stale row.
