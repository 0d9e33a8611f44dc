===============================================
SPLIT_PART tokenizer array: integration notes
===============================================

These notes are for the chip team that places ``tok_array`` in the
accelerator, four times, once per query engine. The array itself is
described in *SPLIT_PART tokenizer array: specification*, and its ports and
registers in *SPLIT_PART tokenizer array: interfaces*. Both are cited below
by section title.

Hand-off views
==============

``make handoff`` builds the views of both levels from a clean checkout into
``build/handoff/tok_array/`` and ``build/handoff/tok_lane/``. The chip needs
only the ``tok_array`` set. The lane's set is what the top was built
against and is kept for reference.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the top merged with its six lanes
   * - LEF
     - abstract with pins and obstructions, open on M1 to M5 over the keep-out
   * - Liberty
     - one timing view per corner (SS, TT and FF)
   * - netlist
     - final Verilog netlist, with scan
   * - SPEF
     - extracted parasitics, one file per corner
   * - SDC
     - the ``func`` and ``shift`` constraints

The timing views are written one corner per session, from constraints with
no driving cell on any port, so that they carry only the array's own delays
and the clocks' insertion delays are the array's own. The RAMs have a typical model only, derated by 10% at every corner,
so every timing figure that passes through a RAM is an estimate.

Clocks and resets
=================

``clk`` (850 MHz) enters at the middle of the south edge and ``ring_clk``
(100 MHz) on the east edge. The two are asynchronous to each other and may
come from unrelated sources. Only rising edges are used. The array builds
its own clock trees, and its Liberty view gives the insertion delay from each
clock pin. The 35 ps setup and 8 ps hold uncertainty in the constraints must
cover the jitter of the chip's clock at the pins. In ``shift`` both clocks
run at 100 MHz.

Both resets are synchronous and active low, so both clocks must run while a
reset is applied. ``rst_n`` is timed against ``clk`` and ``ring_rst_n``
against ``ring_clk``, with the budgets of the specification's "Top port
budgets" section, so each must come from a register on its own clock. The
reset source for ``rst_n`` is expected beside the south edge. The two
resets may come in any order, and at power-up both are applied. Their
minimum lengths, and what each does alone or together, are in the interface
specification's "Resets" section.

After the core reset ends, the sources simply wait for ``in<k>_tready``,
which rises a few cycles later. After the ring reset ends, the ring drops
words until the lanes have left reset. Software should therefore read a
register of the last lane (``STATUS``, for example) until the answer comes
back with status done before it starts configuring.

Port budgets
============

The array takes 0.47 ns of each stream cycle for the table-scan units at its
west edge and gives 0.59 ns to the result writer across the die. The full
table, with the driver and load that the constraints assume, is in the
specification's "Top port budgets" section. The chip must meet those
budgets at the pins, from the mean clock arrival at the array's port
registers, with the 0 ns minimum delays as hold budgets. Note that
``val_tready`` and ``off_tready`` act on the output registers in the same
cycle, so the result writer's ready must arrive within its input budget like
any data input.

Configuring the lanes
=====================

The ring is one word per ``ring_clk`` cycle with no back-pressure, and a
packet is a header word and one data word in the next cycle. Lane ``k`` is
reached with hop ``k+1``, and the top's registers with hop 0. Every packet
comes back at ``ring_out`` ``LANES+1`` cycles after it entered, with its
status, in the order sent. The framing and the registers are in the
interface specification's "Configuration ring", "Lane registers" and "Top
registers" sections.

A lane is configured in two steps. Software first writes the five shadow
registers (``DELIM_LO``, ``DELIM_HI``, ``DELIM_LEN``, ``PART``, ``ENABLE``),
then writes ``COMMIT``. The commit carries the whole set to the lane, which
adopts it between batches. For example, to give lane 2 the delimiter ``,``
and ``n = 2``:

.. list-table::
   :header-rows: 1

   * - register
     - header
     - data
     - answer header (done)
   * - ``DELIM_LO``
     - 0x3800
     - 0x002C
     - 0x0A00
   * - ``DELIM_LEN``
     - 0x3802
     - 0x0001
     - 0x0A02
   * - ``PART``
     - 0x3803
     - 0x0002
     - 0x0A03
   * - ``ENABLE``
     - 0x3804
     - 0x0001
     - 0x0A04
   * - ``COMMIT``
     - 0x3805
     - any
     - 0x0A05
   * - ``STATUS`` (read)
     - 0x3006
     - any
     - 0x0206, data bit 1 is the pending commit

The packets may be sent back to back. ``DELIM_HI`` is left out here because
a one-byte delimiter does not use it.

The commit stays pending until the lane has adopted the set. A lane with a
batch in progress adopts it only after that batch has passed its matcher, so
the wait has no fixed bound and depends on the traffic. While a commit is
pending, writes to the shadow registers and to ``COMMIT`` are answered busy
(status 10, so a refused ``COMMIT`` to lane 2 comes back as 0x0C05) and are
not performed. Software must check the status of every write answer and resend a
refused write once ``STATUS`` shows no pending commit. Reads are always
answered.

A commit written while a lane is idle takes effect at once. To be sure that
a given batch runs with the new set, software waits until the commit is no
longer pending before the first beat of that batch is sent. A lane whose set
is invalid (enable 0, length outside 1 to 4, or ``n = 0``) is disabled. It
still accepts beats until its input FIFO is full and then holds
``in<k>_tready`` low.

Floorplan, keep-out and bumps
=============================

The array is a rectangle of 688.896 x 323.520 um (the LEF's size). Its
six lane streams enter on the west edge, the results and the
ring leave on the east edge around mid-height, and ``clk``, ``rst_n`` and
the scan ports sit on the south edge. The table-scan units belong at the
west edge, and the result writer's wires should reach the east pins around
mid-height.

A 40 x 40 um keep-out is reserved for the die's process monitor and thermal
sensor. It is centred 35% of the width from the west edge, at mid-height,
which is (241.1, 161.7) um in the array's coordinates (the keep-out runs
from (221.110, 141.730) to (261.110, 181.730) um). The array places no
cells there and routes nothing on M1 to M5 inside it. Signals on M6 and M7
and the M8 and M9 power mesh may cross it, so the sensor must keep to M5 and
below.

The array's power mesh on M8 and M9 is designed to be fed from bumps on M9
at most 35 um apart for each rail, each bump feeding the mesh across a
pad-sized area. The sign-off places them 30.72 um apart per rail, 23 by 11 bumps for VDD
and 23 by 12 for VSS.
The array's IR-drop sign-off feeds the mesh at those bump positions, so its
3% budget (0.75% in the lanes and 2.25% at the top) covers the array from the
bumps down. Drop ahead of the bumps, in the package and the chip's supply, is
outside that budget.

Scan
====

The array has nine scan chains. Chains 0 to 7 (``scan_in[7:0]``,
``scan_out[7:0]``) are on ``clk`` and chain 8 is on ``ring_clk``. No chain
mixes clocks. Each chain passes through every lane in order and then
through a segment of the top's own flip-flops of its clock. ``scan_en`` selects the shift path of
every scan flip-flop and also enables every clock gate, so it must be high
for the whole shift. Shift runs at 100 MHz on both clocks.

The scan flip-flops have only an inverting output, so each chain inverts its
data once per flip-flop. The chip's pattern generation must take each
chain's polarity from its length in the hand-off netlist. Only the shift
mode is timed. Capture timing with ``scan_en`` switching is not analysed.

Open items
==========

The array is not yet signed off. The open items are listed in the "Status"
section of *SPLIT_PART tokenizer array*, the repository's overview.
