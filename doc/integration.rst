===============================================
SPLIT_PART tokenizer array: integration notes
===============================================

The accelerator places ``tok_array`` four times on the die, once per query
engine. Each copy takes six string streams from its engine's table-scan
units at its west edge, gives its results to the result writer at its east
edge and is configured over a slow register ring. These notes tell the chip
team what it needs to place, feed, clock and configure the four copies. What
the ports and registers do is stated in *SPLIT_PART tokenizer array:
interfaces* and how the design meets it in *SPLIT_PART tokenizer array:
specification*. Both are cited below by section title.

Every figure names the run that gave it, from the run table
``runs/runs.csv``. The runs cited most are these:

.. list-table::
   :header-rows: 1

   * - run
     - what it is
     - commit
   * - release-07
     - the closing run of release 1.2: both levels rebuilt from a clean
       checkout, their whole sign-off runs (SIGNOFF PASS for both), the
       project's own checks and the read-back of both levels' hand-off views
       (run record *Closing run release-07*)
     - 35ec75a
   * - release-06
     - the closing run of release 1.1 (run record *Closing run release-06*)
     - 8fd272d
   * - release-05
     - the closing run of release 1.0 (run record *Closing run release-05*)
     - f4ae6c5
   * - release-02
     - the lane's whole sign-off run, SIGNOFF PASS
     - 0c5703a
   * - release-03
     - the top's whole sign-off run and the project's own checks
     - 153e66b
   * - handoff-01
     - the hand-off views of the release-02 and release-03 layouts, read
       back into the tools that use them (run record *Hand-off views read
       back*)
     - 19a96bb

Figures of the earlier runs stand where release-07 has not been read for
them, mostly the chip-level read-back of handoff-01; each carries its run
id. The outline, the west and east pins and the keep-out are the same in
release-07 as in release-03; the south scan pins moved a few um.

Outline and pins
================

The array is a rectangle of 688.896 x 323.520 um (release-07). Its origin
is the lower left corner, and every figure below is in the array's own
coordinates. Signals use M1 to M7 and the power mesh M8 and M9, so the chip
routes nothing over the array, and inside the keep-out only on M1 to M5
(see "Keep-out"). The array's LEF obstructs each of its shapes where it
lies, which leaves gaps that a chip router may try. With all four copies
R0 in the read-back of run handoff-01, the router took the ring's wires
into those gaps to reach the next array's east pins and left 33
violations, so the chip should block routing over each copy outside the
keep-out.

The array may be placed R0 or mirrored about its vertical axis (MY). In
the same read-back the four copies stood in two columns 20 um apart with
the east column mirrored, so that every ring pin faced the middle channel,
and the router left no violation. The pin positions below are those of an R0 copy.
In a mirrored copy a pin at x stands at 688.896 - x, and the power straps
mirror with it, so the chip's feed follows each copy's own straps.

Pins by edge
------------

Every signal pin is a rectangle at the edge, on the layers below. The
pitch is the smallest distance between two pins of one layer.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
     - span along the edge
     - pitch, pin size
   * - west
     - ``in<k>_*`` of streams 0 to 5, 323 pins a stream (1,938 in all)
     - M4 (1,256 pins), M6 (682)
     - stream 0: y 19.5 to 63.0, 1: y 89.8 to 131.5, 2: y 196.4 to 238.6,
       3: y 264.8 to 307.5, 4: y 15.9 to 64.8, 5: y 84.9 to 133.8
     - M4 0.048 um, 0.084 x 0.024 um; M6 0.064 um, 0.069 x 0.032 um
   * - east
     - ``val_*``, ``off_*``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,
       ``ring_out_*`` (928 pins)
     - M4 (565), M6 (363)
     - y 141.8 to 213.2, the ring pins at y 141.8 to 142.8
     - as on the west edge
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[8:0]``,
       ``scan_out[8:0]`` (21 pins)
     - M5
     - x 3.9 to 686.4
     - 0.024 x 0.084 um, at least 1.8 um apart
   * - north
     - none
     -
     -
     -

Streams 4 and 5 feed the east column's lanes. They enter beside rows 0 and
1, interleaved with streams 0 and 1 over the same span.

The south pins stand at these places in release-07 (x in um). The scan
pins follow the ends of the chains, so they can move a few um between
layouts; ``clk``, ``rst_n`` and ``scan_en`` keep their places.

.. list-table::
   :header-rows: 1

   * - pin
     - x
     - pin
     - x
   * - ``scan_out[0]``
     - 3.180
     - ``scan_in[7]``
     - 271.548
   * - ``scan_in[0]``
     - 16.044
     - ``clk``
     - 344.460
   * - ``scan_in[1]``
     - 67.356
     - ``scan_out[2]``
     - 425.340
   * - ``scan_in[2]``
     - 94.524
     - ``scan_en``
     - 413.964
   * - ``scan_in[3]``
     - 125.916
     - ``scan_out[8]``
     - 496.716
   * - ``scan_in[4]``
     - 163.692
     - ``scan_out[3]``
     - 595.212
   * - ``scan_out[1]``
     - 159.324
     - ``scan_out[4]``
     - 636.540
   * - ``rst_n``
     - 170.556
     - ``scan_out[5]``
     - 647.100
   * - ``scan_in[5]``
     - 193.260
     - ``scan_out[6]``
     - 655.116
   * - ``scan_in[8]``
     - 219.180
     - ``scan_out[7]``
     - 685.788
   * - ``scan_in[6]``
     - 239.916
     -
     -

Note that the ``clk`` pin is centred on the south edge and reaches 0.042 um
below the outline (handoff-01), so the chip must keep that much clear
under it.

The table-scan units belong at the west edge beside their streams, and the
result writer's wires should reach the east pins between y 141.8 and
213.2. The reset source for ``rst_n`` is expected beside the south edge,
because its budget is the tightest of all ports (see "Port budgets").

Keep-out
--------

A 40 x 40 um keep-out is reserved for the die's process monitor and
thermal sensor, one per array. It runs from (221.110, 141.730) to
(261.110, 181.730) um (release-07, ``make check-keepout``), which puts its
centre 35% of the width from the west edge at mid-height. In a mirrored
copy it lies 35% of the width from the east edge.

.. list-table::
   :header-rows: 1

   * - layers
     - inside the keep-out
   * - M1 to M5
     - free for the sensor. The array places no cell there and routes
       nothing, and its LEF is open on these layers over the keep-out.
   * - M6, M7
     - the array's own signal wires cross it
   * - M8, M9
     - the array's power mesh crosses it

The sensor must therefore keep to M5 and below and take its supply from
its own cells' rails or from the mesh above. On M1 to M5 the array's LEF
encloses the keep-out completely, so no wire can leave it on those layers
(handoff-01). On M6 the LEF leaves 39% of the keep-out free and gaps that
reach an edge, but they lie between the array's own wires. The sensor's
connections are therefore still to be agreed (see "Open items and known
weaknesses").

Power
=====

The array's grid has M1 and M2 rails, M5 and M6 straps, M7 straps that
land on the lanes' M6 supply pins, and a mesh of M8 and M9 that the chip
feeds from above. Its LEF has the supply pins ``VDD`` and ``VSS`` on M1,
M2, M6, M8 and M9, and the chip connects to the M9 straps.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch per net
     - role
   * - M7
     - vertical
     - 0.544 um
     - 9.6 um
     - lands on the lanes' M6 supply pins
   * - M8
     - horizontal
     - 2.0 um
     - 6.144 um
     - mesh, the kit's widest strap
   * - M9
     - vertical
     - 2.0 um
     - 6.144 um
     - mesh, fed by the chip

The static drop allowed is 3% of the supply on each rail, shared as 0.75%
in the lane and 2.25% at the top because the two add up. Both levels meet
their share:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - drop
     - run
   * - lane
     - 0.75%
     - 0.297% on VDD, 0.273% on VSS, fed only at the M7 landings every
       9.6 um
     - release-07 (as release-05 and release-06)
   * - top, from the bumps down to the lanes' pins
     - 2.25%
     - 1.839% on VDD, 2.074% on VSS
     - release-07
   * - both levels together
     - 3%
     - 2.370% at most (``make check-ir-sum``)
     - release-07

The power comes from the sustained workload, one beat per lane per cycle
with the outputs ready. A lane draws 36.9 mW at TT, 21.6 mW of it in its
nine RAMs (release-07). The array draws 242.7 mW with its six lanes
(release-07), so the four copies need about 0.97 W. The RAMs' power is an
estimate (see "Hand-off views").

The mesh is fed from one checkerboard of bump sites 61.44 um apart in x and
in y, VDD and VSS alternating in both directions, with VSS at the
south-west corner: 12 columns by 6 rows, 36 bumps for each rail. Each site
lies between the VDD and VSS straps of an M9 pair and of an M8 pair, so the
strap of either rail passes beside the site's centre. The bumps of one rail
stand 86.9 um apart on the diagonals and 122.88 um apart along a row or a
column, a flip-chip pitch. The earlier mesh (1.6 um straps, 10.24 um apart
on M8 and 30.72 um on M9) needed sites 30.72 um apart; on this one it read
3.50% and 3.75% (run record *Power mesh for bumps 61.44 um apart*).

In the IR sign-off each bump is a 12 um pad on its own rail's M9 strap,
taken as ideal sources at the supply 1 um apart along the strap over the
pad's length, centred on the site (462 feed points for each rail, pads at
the die's edge cut short), so that each pad spans at least one M8 crossing
of its rail. The 3% budget therefore covers the array from the bumps down. Drop
ahead of the bumps, in the package and the chip's supply, is outside it.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - func
     - shift
     - insertion, SS / TT / FF
     - skew
   * - ``clk``
     - south edge, x 344.460, M5
     - 1.176 ns (850 MHz)
     - 10 ns
     - 504.3 / 380.8 / 311.1 ps
     - 80.0 ps
   * - ``ring_clk``
     - east edge, y 142.8, M6
     - 10 ns (100 MHz)
     - 10 ns
     - 397.2 / 303.1 / 249.5 ps
     -

The insertion is the clock's mean arrival at the array's port registers
(4,766 on ``clk`` and 49 on ``ring_clk``), counted from the array's pin,
and the skew is that of the top's registers at SS (release-07), which
includes the stream inputs' port registers clocked ahead of the mean on
purpose. The array builds its own trees. The top's ``clk`` tree is
balanced against each lane's insertion, taken from the lane's Liberty
view, so that the registers on both sides of a lane's edge see about the
same arrival. Its registers on port paths stand within 42.4 ps of the mean
at SS, inside the 58.8 ps that the constraints allow (release-07).

Integration must match the insertion at the array's ``clk`` pin, because
every port budget counts from that mean arrival (see "Port budgets"). In
practice the chip's tree takes the array's ``clk`` pin as a sink with an
insertion delay of 504.3 ps at SS (380.8 ps at TT, 311.1 ps at FF), so that
the table-scan units and the result writer are clocked at the same moment
as the array's port registers. For example, if the chip's tree reaches the
result writer's registers 900 ps after its root at SS, it must reach the
array's ``clk`` pin 395.7 ps after the root. What the chip's tree leaves of
that match, together with the jitter of the chip's clock, must fit in the
uncertainty of the constraints, 35 ps for setup and 8 ps for hold. The
Liberty views carry the insertion in their arcs, so a chip timing run that
uses them sees any mismatch directly.

``ring_clk`` is asynchronous to ``clk`` and may come from an unrelated
source. It clocks only the ring nodes, the shadow registers and the ring
side of the lanes' handshakes, and its tree follows the ring from node to
node without being balanced to ``clk``. The ring ports have budgets of
4.5 ns each way, so the chip need not balance ``ring_clk`` tightly.
Chaining arrays port to port (see "Configuring the lanes") is timed on the
Liberty views instead.

Only rising edges are used. In shift mode both clocks run at 100 MHz.

Resets
======

Both resets are synchronous and active low, so both clocks must run while
a reset is applied.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - input budget
     - source
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - 0.30 ns max, 0 min
     - a register on ``clk`` beside the south edge
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 ``ring_clk`` cycles (40 ns)
     - 4.5 ns max, 0 min
     - a register on ``ring_clk``

At power-up both resets must be low together for at least those lengths,
and they may then be released in any order. After that either may be
asserted alone, in any order and overlapping in any way (interface
specification, "Resets").

A core reset alone empties the input stages, the lanes' pipelines and
FIFOs, the merges and the output slices, and clears the counters. Beats
and results in flight are lost. The lanes keep their configuration and
adopt any pending commit, and the ring runs on. ``in<k>_tready``,
``val_tvalid`` and ``off_tvalid`` fall at the first ``clk`` edge that
samples ``rst_n`` low and stay low until a few cycles after it rises again,
so the sources simply wait for ``in<k>_tready``.

A ring reset alone clears the shadow registers, the top's ``SCRATCH`` and
both handshakes, and abandons a pending commit. Each lane then clears its
configuration at its next batch boundary, or at once if no batch is in
progress, and stays disabled until a new set is committed. A batch in
progress completes with the configuration it started with. Software need
not wait after the ring reset ends before it starts configuring (interface
specification, "Resets").

Port budgets
============

The array's budgets are set by its neighbours. Each input delay is the
part of the cycle that the neighbour and the wire may use before the pin,
and each output delay the part that the wire and the neighbour need after
it, both counted from the mean clock arrival at the array's port registers
(see "Clocks"). The minimum delays of 0 are the hold side: the neighbour's
data must not change at the pin before that mean arrival, and the array's
outputs do not change before it.

.. list-table::
   :header-rows: 1

   * - ports
     - neighbour
     - clock
     - input delay, max / min
     - output delay, max / min
     - left inside the array
   * - ``in<k>_tdata``, ``in<k>_tuser``, ``in<k>_tlast``, ``in<k>_tvalid``,
       ``in<k>_tready``
     - table-scan unit of stream ``k``, at the west edge
     - ``clk``
     - 0.47 / 0 ns
     - 0.47 / 0 ns
     - 0.67 ns
   * - ``val_*``, ``off_*``
     - result writer, across the die
     - ``clk``
     - 0.59 / 0 ns
     - 0.59 / 0 ns
     - 0.55 ns
   * - ``rst_n``
     - reset source, beside the south edge
     - ``clk``
     - 0.30 / 0 ns
     -
     - 0.84 ns
   * - ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - ring master or the previous and next array
     - ``ring_clk``
     - 4.5 / 0 ns
     - 4.5 / 0 ns
     - 5.47 ns
   * - ``scan_in``, ``scan_out`` (shift)
     - tester access
     - both, 10 ns
     - 2.0 / 0 ns
     - 2.0 / 0 ns
     - 7.97 ns

The constraints assume that every input is driven by a ``BUFx4_ASAP7_75t_R``
and every output drives 10 fF. The hand-off timing views and SDC carry no
driving cell, so the chip's own drivers take their place.

What the neighbours must guarantee:

* A table-scan unit launches each beat from a register at the mean
  arrival and delivers it within 0.47 ns, and takes ``in<k>_tready`` into a
  register within the same 0.47 ns. A source holds its beat until it
  transfers (AXI4-Stream).
* The result writer takes ``val_*`` and ``off_*`` within 0.59 ns and
  drives ``val_tready`` and ``off_tready`` from a register within 0.59 ns.
  Both ready inputs act on the output registers in the same cycle, so they
  are budgeted like any data input.
* On the hold side, a value that a neighbour launches at a clock edge
  reaches the array's pin no earlier than that edge's mean arrival at the
  array's port registers (the 0 ns minimum), driven by the budgets'
  ``BUFx4_ASAP7_75t_R``. The hand-off SDC of each corner ties that mean to
  the register nearest it at that corner, as sign-off does. Against it the
  stream inputs keep at least +9.7 ps of hold at FF and the result inputs
  +14.8 ps, and as much against the earliest register within 5 ps of the
  mean at FF, or nearest the mean at SS where none lies within 5 ps
  (release-07, ``make check-handoff``). A table-scan unit that meets the
  0 ns minimum against the mean therefore meets the array's hold with
  9.7 ps to spare whichever of those registers the chip's run takes; the
  project's own aim for that figure is 5 ps, and the flow repairs these
  inputs with 5 ps more than the rest for it.
* Likewise the array's outputs change no earlier than that mean arrival,
  so a receiver clocked at the same moment must meet its own hold with the
  wire alone.

Configuring the lanes
=====================

The ring carries one word per ``ring_clk`` cycle with no back-pressure,
and a packet is a header word and one data word in the next cycle. Inside
an array the top's node is hop 0 and lane ``k`` is hop ``k+1``, and every
word leaves at ``ring_out`` 7 cycles after it entered, in the order sent
(interface specification, "Configuration ring").

Chaining arrays
---------------

Arrays are chained by wiring ``ring_out_*`` of one to ``ring_in_*`` of the
next, with the same ``ring_clk`` and ``ring_rst_n`` at all of them. A
request that passes an array unanswered leaves it with its hop 7 lower, so
the arrays of one chain are addressed in sequence:

.. list-table::
   :header-rows: 1

   * - node
     - hop
   * - array 0, top node and lanes 0 to 5
     - 0 to 6
   * - array 1, top node and lanes 0 to 5
     - 7 to 13
   * - array 2, top node and lane 0
     - 14, 15

The hop field has four bits, so one chain reaches 16 nodes. In a chain of
four the lanes 1 to 5 of array 2 and all of array 3 are out of reach
(handoff-01, bench of four chained arrays). The four arrays must therefore
stand on two chains of two (or four chains of one), each from its own
master port. In a chain of two a request with hop 14 or 15 addresses no
node and leaves with status 00 and hop 0 or 1. A word takes 14 cycles
through a chain of two arrays.

Two arrays chained port to port need no register between them. In the
read-back of run handoff-01, with the east column mirrored, the link from
array 0 to array 1 was 20.5 um long and met setup with 8,966.6 ps and hold
with 518.1 ps at SS (9,470.3 ps and 296.0 ps at FF) on the arrays'
Liberty views. The two arrays' own shares of the budgets, 5.47 ns each,
would not fit one cycle together, so such a link is timed on the views and
not on the budgets.

Protocol errors
---------------

From release 1.3 bit 2 of each lane's ``STATUS`` register, ``LAST_ERROR``,
tells software that a batch on that lane ended with a ``tlast`` beat
without a terminator, whose bytes the lane dropped as padding. The bit is
sticky until the next core reset and is read through the same statistics
copy as the counters, so a read shows the lane's state of at most 9
``ring_clk`` cycles before (interface specification, "Lane registers").
Software that checks it after a batch should wait those 9 cycles after the
batch's last beat has been accepted. After a core reset the bit can read
its old 1 for up to 9 cycles, and after power-up it is undefined until the
first refresh, like the counters. A ring reset leaves it as it is. In
release 1.2 the bit reads 0. The pins and the timing views' port budgets
are those of release 1.2.

A worked sequence
-----------------

A lane is configured in two steps. Software first writes the five shadow
registers (``DELIM_LO``, ``DELIM_HI``, ``DELIM_LEN``, ``PART``,
``ENABLE``), then writes ``COMMIT``, which carries the whole set to the
lane. To give lane 2 of array 1 (hop 7 + 3 = 10) the delimiter ``,`` and
``n = 2``, the master sends these packets back to back. The answers are
those that the RTL of two and of four chained arrays gave (handoff-01):

.. list-table::
   :header-rows: 1

   * - packet
     - header
     - data
     - answer header
     - answer data
   * - write ``DELIM_LO``
     - 0xA800
     - 0x002C
     - 0x0A00 (done)
     - 0x002C
   * - write ``DELIM_LEN``
     - 0xA802
     - 0x0001
     - 0x0A02
     - 0x0001
   * - write ``PART``
     - 0xA803
     - 0x0002
     - 0x0A03
     - 0x0002
   * - write ``ENABLE``
     - 0xA804
     - 0x0001
     - 0x0A04
     - 0x0001
   * - write ``COMMIT``
     - 0xA805
     - any
     - 0x0A05
     - as sent
   * - write ``ENABLE`` again
     - 0xA804
     - 0x0001
     - 0x0C04 (busy, not performed)
     - 0x0001
   * - read ``STATUS``
     - 0xA006
     - any
     - 0x0206
     - 0x0003: enabled, commit pending
   * - read ``STATUS``, later
     - 0xA006
     - any
     - 0x0206
     - 0x0001: enabled, no commit pending
   * - read address 7
     - 0xA007
     - any
     - 0x0607 (error)
     - as sent

``DELIM_HI`` is left out because a one-byte delimiter does not use it.
Each answer header leaves the chain 14 ring cycles after its request
entered (28 in a chain of four). It arrives with hop 0, because every node
before the target counted the hop down, and with the status in bits 10:9.

The commit stays pending until the lane has adopted the set. An idle lane
adopts it at once. A lane with a batch in progress adopts it after that
batch has passed its matcher, so the wait depends on the traffic. While a
commit is pending, writes to the shadow registers and to ``COMMIT`` are
answered busy and are not performed. Software must check the status of
every write answer and resend a refused write once ``STATUS`` shows no
pending commit. Reads are always answered. To be sure that a batch runs
with the new set, software waits until the commit is no longer pending
before the first beat of that batch is sent. A lane whose set is invalid
(enable 0, length outside 1 to 4, or ``n = 0``) is disabled. It still
accepts beats until its input FIFO is full and then holds
``in<k>_tready`` low.

Scan
====

The array has nine scan chains, each of which passes through the six lanes
in order and then through a segment of the top's own flip-flops of its
clock. No chain mixes clocks.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - of which in each lane
     - in the top's segment
     - data at ``scan_out``
   * - 0, 2, 4, 6
     - ``clk``
     - 12,510
     - 1,837
     - 1,488
     - as shifted in
   * - 1, 3, 7
     - ``clk``
     - 12,511
     - 1,837
     - 1,489
     - inverted
   * - 5
     - ``clk``
     - 12,523
     - 1,839
     - 1,489
     - inverted
   * - 8
     - ``ring_clk``
     - 1,297
     - 208
     - 49
     - inverted

The lengths are those of the routed netlists of release 1.3, and a pattern
shifts through every chain (release-08, ``make eco-checks``). ECO 1 put two
flip-flops into each lane's chain 5 and one into its ring chain; in release
1.2 chain 5 held 12,511 and chain 8 1,291. The scan flip-flops have only an
inverting output, so each chain inverts its data once per flip-flop, and
pattern generation takes each chain's polarity from its length in the
hand-off netlist.

Shift runs at 100 MHz on both clocks, with 2.0 ns budgets at ``scan_in``
and ``scan_out``. At that rate the top's shift paths meet setup with
1,807.1 ps at SS and hold with 9.5 ps at FF (release-07).

``scan_en`` selects the shift path of every scan flip-flop and also
enables every clock gate, so it must be high for the whole shift. In func
it is held at 0. In shift it is a data input on ``clk`` with the scan
ports' budget, like ``scan_in``: it may reach the pin up to 2.0 ns after
the mean clock arrival and must stay put for 0 ns after it, and into chain
8's flip-flops on ``ring_clk`` it must arrive within 9.85 ns of its launch
(see "Port budgets"). Sign-off's shift mode times its tree at every scan
flip-flop and clock gate: the lane's run inside each lane, the array's run
in the top, where the lanes' Liberty views carry no arc from ``scan_en``.
The shift figures above include it. The chip may therefore switch ``scan_en`` like any other
scan input, one cycle of the shift clock ahead of the first shift edge.
There is no capture mode, so capture timing with ``scan_en`` switching is
not analysed.

Hand-off views
==============

``make handoff`` builds both levels' views from the routed layouts into
``build/handoff/tok_array/`` and ``build/handoff/tok_lane/``, the lane's
first because the top is built against them. The chip needs only the
``tok_array`` set. The lane's set is the one that the top was built and
signed off with, and it is kept for a flat run. Each Liberty view and SPEF
is written in a session with one corner loaded, the Liberty views with no
driving cell on any port. Both levels' SPEFs come from the open extractor
on the final DEF with the kit's via resistances, as sign-off's do, and each
SDC is written for one mode and one corner, on that corner's SPEF, with the
budgets' port drivers and loads.

The views that ship are those of the lane with ECO 1 and of release 1.2's
array with ECO 2 and ECO 3 around it, which ``make handoff`` builds as well,
into ``build/eco/handoff/tok_lane/`` and ``build/eco/handoff/tok_array/``.
The lane's LEF is byte for byte release 1.2's. The array's LEF has release
1.2's pins and outline, and only its obstruction shapes over the value
merge and the value slice differ, where the two ECOs added 155 cells and
took out 25. Its GDS differs
from release 1.2's only in the array's own cell and inside the lanes
(``make check-eco-array``). Its Liberty views, SPEFs and SDCs are written on
the new layout and the new lane's views. The views of the closing run
release-13 (release 1.7's layouts, built again from the committed files on
a new machine) are the ones to hand over. The rest of this
section was written for release-07's views (commit 35ec75a), which
release 1.3's match wherever the lane's inside does not enter. Run
handoff-01 read the views of earlier layouts back into each tool that uses
them; the last column gives what it found. ``make check-handoff`` reads
both levels' views of release-07 back into the open timer (table below); the
chip-level read-backs of handoff-01 were not repeated on them.

.. list-table::
   :header-rows: 1

   * - view (in ``build/handoff/tok_array/``)
     - for
     - read back in handoff-01
   * - ``tok_array.gds``
     - the layout, with the six lanes' GDS merged in and the RAMs as empty
       cells
     - merged into a chip of four arrays: 2,889 pin labels for 2,889 LEF
       pins, the outline equal to the LEF's
   * - ``tok_array.lef``
     - placement and routing at the chip, open on M1 to M5 over the
       keep-out
     - four arrays placed and their ring routed with 0 router violations
   * - ``tok_array_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the chip's timing, one corner each
     - the ring link between two arrays timed at SS and FF
   * - ``tok_array.v``
     - the final netlist with scan, for the chip's flat runs and pattern
       generation
     - timed with its SPEF and the lanes' Liberty views
   * - ``tok_array_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the array's extracted parasitics, one corner each
     - every net annotated except the lanes' six ``off_tkeep[0]`` outputs,
       which the top leaves open
   * - ``tok_array_func_ss.sdc``, ``_func_tt.sdc``, ``_func_ff.sdc``,
       ``tok_array_shift_ss.sdc``, ``_shift_tt.sdc``, ``_shift_ff.sdc``
     - the constraints of each mode at each corner as the timer reads them
       on the routed array, the port budgets tied to the register nearest
       the mean arrival at that corner
     - read back in each mode at each corner by ``make check-handoff``, as
       below
   * - ``../tok_lane/``: the lane's GDS, LEF, Liberty, netlist and SPEF,
       named as in release 1.0, and its SDCs named as the array's
       (``tok_lane_func_ss.sdc`` and so on)
     - the lane's views that the top was built and signed off with, for a
       flat run. The lane's own timing through its RAMs rests on their
       typical models.
     - the LEF under the routed top's DEF, the Liberty in the top's timing,
       the netlist and SPEF timed alone (run record *Hand-off views read
       back*)

Read back with their own SDCs, and the top with the lanes' Liberty views,
both levels' views of release-07 give sign-off's figures within 0.8 ps
(worst ``clk`` slack, func):

.. list-table::
   :header-rows: 1

   * - corner
     - top read back, setup / hold
     - top sign-off, setup / hold
     - lane read back, setup / hold
     - lane sign-off, setup / hold
   * - SS
     - +135.1 / +36.0 ps
     - +135.1 / +36.0 ps
     - +160.1 / +36.7 ps
     - +160.1 / +36.7 ps
   * - TT
     - +265.9 / +19.7 ps
     - +265.9 / +19.7 ps
     - +421.4 / +23.2 ps
     - +422.2 / +23.2 ps
   * - FF
     - +339.9 / +9.5 ps
     - +339.9 / +9.5 ps
     - +502.0 / +12.0 ps
     - +502.2 / +12.0 ps

Flat timing of both levels' netlists reads +123.8 ps of setup at SS and
+3.9 ps of hold at FF (``make check-flat-timing``, release-07). That hold
path lies inside the top, where the top with the lanes' views reads
+9.5 ps. Since the check reads the top's hand-off SPEF and counts the port
budgets from sign-off's register, it reads +135.1 ps and +9.5 ps on the
layouts of release-08, as the top's own sign-off does (run flat-18). The
read-back runs in the open timer: the placer-router's own timer placed the
output budgets up to 55 ps earlier on the same views (``tools/README.rst``).

The RAMs inside the lanes have typical models only, derated by 10% at
every corner, so every timing figure through a RAM, the lane's own slack
and minimum period included, and the RAMs' 21.6 mW of each lane's power
are estimates. The RAMs also have no layout, so they stand as empty cells
in the GDS. The lane's Liberty view was written with ``scan_en`` held by
case analysis and has no arc from that pin, so a chip timing run on the
views does not see ``scan_en`` inside the lanes. The lane's own sign-off
and the shift mode of flat timing (``make check-flat-timing``) do.

Derivative B
============

Derivative B is the same array on three columns by two rows of a squarer
lane (specification, section "Derivative B: six lanes on a smaller outline",
second floorplan). It is not signed off in release 1.5 (below). Its views
are built by ``make b`` into
``build/handoff/tok_lane_b`` and ``build/handoff/tok_array_b``, with the
same file names as release 1.3's. What integration sees differs from
release 1.3 as follows:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - derivative B
   * - outline
     - 688.896 x 323.520 um, 222,872 um\ :sup:`2`
     - 629.760 x 290.304 um, 182,822 um\ :sup:`2`
   * - streams
     - west edge beside their lanes' rows
     - west edge, each row's three streams within that row's height; from
       the outer edge inwards the far lanes' outer bits, the column-0 stream,
       then 101 bits of each far lane
   * - results and ring
     - east edge around mid-height
     - east edge within 24 um of mid-height (y 121.152 to 169.152 um)
   * - ``clk``
     - middle of the south edge
     - south edge at x 343.836 um on M5, under the middle column
   * - reset and scan
     - south edge
     - south edge
   * - lanes
     - all R0
     - lanes 0 to 2 mirrored (MX) in the south row at y 11.974 um, lanes 3
       to 5 R0 in the north row; columns at x 69.888, 256.512 and
       443.136 um
   * - keep-out
     - 40 x 40 um at (0.35 W, 0.5 H)
     - 40 x 40 um, (200.428, 125.260) to (240.428, 165.260) um, M1 to M5
       closed
   * - bumps
     - the chip's checkerboard, 36 a rail
     - the same 61.44 um checkerboard, 11 x 5 sites on the die, 27 VDD and
       28 VSS
   * - ring order
     - top node, then lanes 0 to 5
     - unchanged; lanes 0 to 2 run west to east along the south row and 3
       to 5 along the north row

Open items and known weaknesses
===============================

In release-13 the array with ECO 2 and ECO 3 around the lane with ECO 1,
the lane with ECO 1 and lane B pass their release bars. Array B, with both ECOs as well, is not signed off: 8 of
its port registers are clocked up to 63.6 ps from the mean arrival at SS
against 58.8 ps (run record *Closing run release-13*). ``signoff/pending`` holds that row, the rows of release
1.2's array, which no longer ships (it fails the bench's ``kept_bytes``
run), and one of the project's own: the lane's input capacitances in ECO
1's Liberty views are not equal to release 1.2's (below). What stays open
for integration:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
     - state
   * - the sensor's connections out of the keep-out
     - the keep-out enclosed on M1 to M5, no channel reserved
     - handoff-01
     - to be agreed with the chip team before the top is routed again
   * - reach of one ring
     - 16 nodes, two arrays and two nodes
     - handoff-01
     - the four arrays stand on two rings of two
   * - uncontended latency
     - 24 cycles against a limit of 24, the lane's share 20 cycles after an
       input gap
     - release-07
     - no margin left
   * - lane input capacitances
     - 267 of 357 pins differ from release 1.2's views, by up to 0.87 fF
     - release-08 (``make check-eco-inputs``)
     - no input net gained a cell; the coupling to the input register's
       rerouted outputs changed; take release 1.3's views
   * - flat hold at FF
     - +9.5 ps, sign-off's worst path inside the top
     - flat-18 (``make check-flat-timing``)
     - met; the flat check counts port budgets from sign-off's top register
       and needs the top's sign-off on its current DEF (run record *Flat
       timing against the array's sign-off*)
   * - ``clk`` insertion
     - 504.3 ps at SS, skew 80.0 ps among the top's registers
     - release-07
     - over the aim of 400 ps and 26.5 ps over release-06; the lanes' clock
       pins, which must be reached about 200 ps ahead, set it, the tree's
       depth to them follows the placement, and a branch of our own to them
       met the aim in a trial but needed too many hold cells
   * - several lanes with long kept runs at once
     - a lane's port closes only while its chunk waits behind another
       lane's chunk, so such lanes share the stream's 64 value bytes per
       cycle; two lanes that keep 32 bytes per cycle each ask for all of it
       and lose a cycle whenever their chunks meet
     - reasoning on ECO 3's grant; the bench holds one such lane beside a
       lane at the design point (``kept_pair``), not two
     - the design point, one lane alone and one beside the design point
       are met; beyond the stream's 64 bytes the sources stall once the
       FIFOs are full
   * - RAM models
     - typical only, 10% derate
     - release-07
     - timing and power through the RAMs are estimates
   * - ``scan_en`` inside the lanes' Liberty
     - no arc
     - handoff-01
     - timed in the lane's own sign-off and in flat timing (see "Scan")
   * - surviving mutants
     - 1 in the lane, 3 in the top
     - release-07
     - none changes a port's behaviour that the specification fixes
   * - equivalence on a faulty netlist
     - ends without an answer, not a counterexample
     - run record *Own checks on bad inputs*
     - it still fails there
   * - CI's early run of the top
     - takes the synthesized netlist
     - CI
     - the placed lane's single timing view is typical-only
