===========================================
SPLIT_PART tokenizer array: specification
===========================================

The array ``tok_array`` evaluates SPLIT_PART(string, delimiter, n) on six
independent byte streams at one 256-bit beat per lane per cycle. Each stream
is handled by a ``tok_lane``, which is hardened once as a partition and
placed six times in the top. The top registers the input streams at its
west edge, carries them to the lanes, and merges the lanes' results onto one
value stream and one offset stream at its east edge. A register ring on its
own slow clock configures the lanes. The target is ASAP7 without the SLVT
implant, so every cell is RVT or LVT, and the core clock is 850 MHz
(1.176 ns).

What is seen at the ports and registers of both levels, including the stream
encoding, the matching rules, the result format, the ring packets and the
reset behaviour, is stated in *SPLIT_PART tokenizer array: interfaces* (the
interface specification below, cited by section title). This document
describes how the design meets it. Where the two differ, the interface
specification is right.

Design point
============

A lane takes 32 bytes per cycle, which is 27.2 GB/s at 850 MHz, so the six
lanes take 163.2 GB/s. We size the design for records of 32 bytes on average
with the selected part a quarter of each record. At that point a lane keeps
8 value bytes and ends one record per cycle, so the six lanes together make
48 value bytes and six end offsets per cycle. That fills 75% of one 512-bit
value beat and one 256-bit offset beat per cycle, which gives the merges
room to absorb bursts. Draining one lane at a time would give only half of
each stream's capacity, because a lane's value FIFO delivers 32 bytes per
read. The merges therefore interleave lanes and read several lanes in the
same cycle. A lane can keep all 32 bytes of a beat, and lanes whose long
runs of kept bytes coincide can ask for more than the value stream carries.
They share it, and a lane stalls its input once its value FIFO and then its
input FIFO have filled.

The parameter ``LANES`` (6 to 8) sets the number of lanes, and the design
is built with ``LANES`` = 6. The value was fixed after the first synthesis
(commit dbbfb42) as the one whose total cell count comes nearest the
238,000 cells that the array was planned at. That synthesis gave 42,230
cells a lane and 20,433 for the top with six lanes, which makes 273,807
cells in all, against about 318,600 for seven lanes and 363,506 for eight
(run record *First synthesis and the lane count*). The first placement of
an eight-lane top also overflowed the east strip, where lanes 6 and 7 send
their results to the merges (run record *Top placement at six lanes*).

The lane as built synthesizes to 42,211 cells and the top to 26,221, in
the whole sign-off runs signoff-lane-06 and signoff-top-04. The top grew
mostly by the spare entries of its input stages (see "Input stage").
Sign-off's size check counts 42,200 cells in a lane with buffers and ties
aside, so six lanes and the top come to 279,421 cells.

The floorplan, the merges and the port widths keep room for eight lanes.
With eight lanes the design point would give 64 value bytes and eight end
offsets per cycle, the full capacity of both output streams. With fewer than
eight lanes the two-column floorplan stays, and the top row loses its east
lane first, so lanes 6 and 7 of the drawings below are absent.

Lane pipeline
=============

The lane is a single pipeline from the west edge to the east edge. The stage
numbers below are used throughout the RTL.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work
   * - 1
     - input skid (``tok_in_skid``)
     - registers the beat and ``in_tuser`` at the west edge, with
       ``in_tready`` from a register
   * - 2 to 4
     - input FIFO (``tok_in_fifo``)
     - four 128x64 RAMs for the data and a 128 x 33 flip-flop side-band for
       the terminator mask and ``tlast``
   * - 5 to 6
     - delimiter matcher (``tok_match``)
     - compares the delimiter at all 32 positions with three bytes of
       lookahead, then resolves overlaps leftmost first
   * - 7
     - field counter (``tok_field``)
     - segmented prefix count of accepted matches, restarting after each
       terminator
   * - 8
     - part selector (``tok_select``)
     - keeps the bytes of field ``n`` and writes the beat's record ends into
       the end queue
   * - 9 to 11
     - packer (``tok_pack``)
     - prefix sum of the kept bytes, 32-by-32 byte crossbar, insertion into
       the 64-byte accumulator
   * - 12 to 14
     - value FIFO (``tok_val_fifo``)
     - four 128x64 RAMs hold 32-byte words, two per chunk, with a 128 x 7
       side-band
   * - 15
     - output registers
     - one word on ``val_*`` and one offsets entry on ``off_*`` per cycle

The record ends leave stage 8 on a side path: the end queue
(``tok_end_queue``, eight beat entries), the serializer
(``tok_serializer``, two offsets per cycle) and the offsets FIFO
(``tok_off_fifo``, one 64x64 RAM with a 64 x 6 side-band). This path must
be no longer than the value path with its flush age, so that the value bytes
set the lane's latency.

Input skid and input FIFO
-------------------------

The skid registers the beat right at the west edge. The lane's input is a
plain AXI4-Stream port: a beat is taken only in a cycle with both
``in_tvalid`` and ``in_tready`` high. ``in_tready`` is a register and is
raised only while the input FIFO has room for every beat that may still
arrive.

The FIFO RAMs hold the 256 data bits of each beat. The terminator mask and
``tlast`` (33 bits) live in a flip-flop side-band beside them, and the NULL
flag of a record is written into bit 0 of its terminator byte, whose data is
otherwise ignored. This keeps the side-band to one bit per byte. A second
per-byte mask for the NULL flags would cost 4,096 more flip-flops, about a
tenth of the lane's 42,211 cells. The side-band rows are written through
clock gates, one per row. Every RAM read goes straight into a register with
no logic in between, and the FIFO prefetches so that a ready consumer gets
one beat per cycle.

Delimiter matcher
-----------------

Stage 5 compares the delimiter (1 to 4 bytes) at all 32 byte positions. A
match at position ``i`` needs bytes ``i`` to ``i+L-1`` to be string bytes of
one record, so a match never covers a terminator and never crosses a batch.
For positions 29 to 31 the window reaches into the next beat, and the
matcher takes those three lookahead bytes from the beat one stage behind it.
Under load that beat is always there.

If that stage is empty, which only happens after a gap in the input, the
matcher does not wait. Bytes up to and including the beat's last terminator
cannot depend on the next beat, so it decides them at once. The bytes after
the last terminator are decided in a second pass, together with the next
beat's lookahead, in the slot that the gap left free. A step therefore never
carries more than 32 bytes into the packer, and a record's last beat never
waits for lookahead. For example, with delimiter ``||``, a beat that ends
record A at byte 5 and has ``|`` at byte 31 is followed by a pause of 200
cycles. Bytes 0 to 5 go on at once and A's result leaves within the latency
limit. Bytes 6 to 31 wait for the next beat.

A ``tlast`` beat takes no lookahead. Its bytes after the last terminator are
padding and are dropped, and the next batch starts with cleared overlap,
field and offset state.

Overlap resolution is the first of the three one-cycle loops. The state
carried between beats is ``c``, the number of bytes (0 to 3) at the start of
the next beat that are still covered by an accepted match. Each byte
position ``i`` with delimiter length ``L`` and raw match flag ``m`` is a
function on {0, 1, 2, 3}:

* if ``c > 0``, the byte is covered and the next state is ``c - 1``,
* if ``c = 0`` and ``m`` is set, a match is accepted here, the byte is
  covered and the next state is ``L - 1``,
* otherwise the byte is text or a terminator and the next state is 0.

A function on four values is a table of four 2-bit entries, and composing two
of them is a table lookup. Stage 5 composes the functions of each 4-byte
block, and stage 6 composes the eight block functions as a parallel prefix.
The loop itself applies only the beat's composed function to the incoming
``c``, which is one 4:1 mux of two bits. The state at each block entry, and
from it the accepted matches and covered bytes, are formed from the
registered incoming ``c`` outside the loop. With delimiter ``aa`` and the string
``aaa`` this gives a match at byte 0, byte 1 covered, and byte 2 as text,
as the interface specification's "Delimiter matching" section requires.

Field counter and part selector
-------------------------------

The field index of a string byte is one plus the number of matches accepted
since the record started. Stage 7 computes it as a segmented prefix count
that restarts after each terminator, first within each 4-byte block and then
over the eight blocks. The carry into the next beat is the second one-cycle
loop. We carry it as the number of matches still to pass before field ``n``
starts. It is either ``n - 1`` less the matches after the beat's last
terminator, or the old carry less the beat's accepted matches, chosen by
whether the beat holds a terminator. Both totals are formed a stage earlier,
so the loop is a subtract and a mux. The carry stops at -1 (past field
``n``) instead of wrapping, so the comparison stays right for every ``n``
from 1 to 65,535.

Stage 8 keeps a byte when it is a string byte, is not covered by a match,
belongs to a record that is not NULL and has field index ``n``. Empty
fields, parts past the last field and NULL records then come out as the
interface specification's "Delimiter matching" section lists them, with no
special hardware.

A record can end at any byte, so one beat can end up to 32 records. Stage 8
therefore writes the beat's whole terminator mask into the end queue in one
step, together with the NULL flags, the batch-end flag, the kept mask and
the value offset at the start of the beat. The serializer forms each
record's end offset as that start offset plus the kept bytes up to its
terminator, and writes two offsets per cycle into the offsets FIFO. The
value offset counter behind stage 8 is a 32-bit add with a clear at the
start of each batch.

The pipeline stalls only when the end queue is full, or when the packer or
the offsets FIFO is not ready. Filling eight entries needs a long run of
beats with more than two record ends each, so runs of NULL and empty records
inside a 32-byte average do not stall. For example, four NULL records and one
156-byte record, repeated, put five ends in one beat and none in the next
four, and the queue absorbs the burst.

Configuration in the lane
-------------------------

The configuration (delimiter, length, ``n``, enable) arrives from the ring
side as one committed set (see "Resets" below for the crossing). The matcher
adopts a pending set when no batch is in progress at its entry, that is
between the beat with ``tlast`` and the next beat, or at once when the lane
is disabled. The active set travels with the beats, so a batch uses one set
from its first beat to its last through every stage. The set is valid only
when the enable is set, the length is 1 to 4 and ``n`` is not 0. A lane with
an invalid set is disabled and takes no beat from its input FIFO.

Packer
------

Stage 9 forms the prefix sum of the kept mask, which gives each kept byte
its place in the packed word. Stage 10 moves the kept bytes to those places
through a 32-by-32 byte crossbar. Stage 11 rotates the packed bytes by the
fill pointer and inserts them into the 64-byte accumulator. The fill pointer
is the third one-cycle loop. It advances by the beat's kept-byte count
modulo 64, an add of six bits, and the crossbar and the rotate sit outside
it.

The value bytes are written to the value FIFO as 32-byte words. A chunk is
one or two words, the first word of a two-word chunk holds 32 bytes, and the
last word of every chunk is marked (``val_tend`` at the lane port). A chunk
is written as soon as the accumulator holds 64 bytes. A partial chunk is
written in two cases:

* the oldest held byte has waited 4 cycles and the lane's registered copy of
  ``val_flush_ok`` is high, or
* the oldest held byte has waited 256 cycles, whatever ``val_flush_ok`` is.

The first rule bounds latency when the outputs are quiet. The second bounds
how long a lane can be held back by busy neighbours. The 4-cycle age alone
would let partial beats form under load, so the top decides when partial
chunks are allowed (see "Value merge").

Output FIFOs
------------

The value FIFO holds 128 words in four 128x64 RAMs side by side. A 128 x 7
flip-flop side-band beside them holds each word's byte count (1 to 32) and
the chunk-end bit. The offsets FIFO holds 64 entries of two 32-bit offsets
in one 64x64 RAM, with a 64 x 6 side-band for the NULL, batch-end and valid
flags of each half. Without those side-bands the top could not form
``val_tkeep`` and ``off_tuser``. Both side-bands are written row by row
through clock gates. RAM reads are registered at the RAM, and both FIFOs
prefetch so that a ready sink gets one word or entry per cycle.

Stage 15 is the output register of each stream. The lane's ``val_tready``
and ``off_tready`` act on it in the same cycle, so the word on the port
changes on the edge that completes its transfer and stays while ready is
low. This is the only combinational use of a lane input (see "Lane port
budgets").

Status counters
---------------

The lane counts accepted beats and written end offsets, and keeps the
high-water marks of its three FIFOs. All of them run on ``clk`` and are
cleared by the core reset. The ring side reads them through a second
four-phase handshake that runs continuously. The registers are listed in the
interface specification's "Lane registers" section.

From release 1.3 the status bundle also carries ``LAST_ERROR``, a sticky
flag on ``clk`` that a ``tlast`` beat without a terminator sets. It reads
the registered beat in the skid (``skid_valid``, ``skid_last`` and
``skid_user[31:0]``), not the input pins, so the pins keep their loads. It
is bit 87 of ``stats_hold`` and ``stats_copy`` and so crosses with the
counters under the same handshake. The change was made after sign-off as an
ECO on the routed lane (section "ECO 1: protocol-error status").

Top
===

.. list-table::
   :header-rows: 1

   * - unit
     - work
   * - input stage (``tok_in_stage``)
     - one register stage per stream in the west strip, with
       ``in<k>_tready`` the lane's ``in_tready`` registered
   * - value merge (``tok_val_merge``)
     - stages one chunk per lane, issues 512-bit beats round-robin and
       drives each lane's ``val_flush_ok``
   * - offset merge (``tok_off_merge``)
     - gathers up to eight offsets per lane into 256-bit beats, issued
       round-robin
   * - output slices (``tok_out_slice``)
     - a two-entry register slice on each output stream, next to the east
       pins
   * - top registers (``tok_top_regs``)
     - ring node at hop 0 with ``ID``, ``LANES`` and ``SCRATCH``
   * - reset stage (``tok_reset_stage``)
     - registers both resets near their pins and sends one registered copy
       to each destination

Input stage
-----------

The input stage is one register per stream, placed in the west strip beside
the pins. From there each stream runs directly to its lane's west edge.
``in<k>_tready`` is the lane's ``in_tready`` registered once, so one beat
can still be taken at the pin in the cycle after the lane stops accepting.
The stage therefore holds its beat while the lane is not ready and keeps
one spare entry for that late beat, both behind clock gates. The first RTL
(commit dbbfb42) had the lane take every beat that the top sent, but that
made the lane's port a credit interface rather than AXI4-Stream, and a lane
bench that held a beat while ``in_tready`` was low wrote it twice (run
record *RTL faults found by the benches*, section "F-1"). The spare entries
cost about 5,800 cells at the top.

Value merge
-----------

Each lane has a first-word and a second-word register in the merge, right
behind the lane's port. The merge's ready to each lane is a register, so a
word goes from the lane port into a register with no logic on the way. A
lane with a whole chunk staged asks for the beat register, and the merge
serves the asking lanes round-robin. The merge can take words from any
number of lanes in the same cycle, which it must, because at the design
point it receives one and a half words per cycle from the six lanes
together (two from eight).

A lane's ready falls at the edge that takes the last word of a chunk and
would rise only at the edge that grants the chunk, so a two-word chunk would
hold the port for three cycles and a lane alone could pass only two words in
three cycles (21.3 bytes per cycle). The merge therefore makes the
round-robin choice of the next cycle one cycle early, on the next state of
the staging flags, of the round-robin order and of the beat register, and on
the output slice's ready of the next cycle, which the slice gives as the
next state of its spare entry (``in_ready_next``). The ready stays high on a
staged chunk exactly when the chunk is granted at the next edge, whatever
the other lanes do, and the first word of the next chunk loads at that edge.
A lane's port is then closed only while its chunk waits behind another
lane's chunk or a stalled value stream, and a lane passes one 32-byte word
per cycle whenever the value stream has room for its chunks. For example, a
lane that keeps every byte of a long field takes one beat per cycle beside a
lane at the design point, as it does alone. The look-ahead was added by
ECO 2 and made exact by ECO 3 (see "ECO 2: the value merge's ready" and
"ECO 3: the value merge's grant in the next cycle").

``val_flush_ok`` is a register per lane. It is high only while fewer than
two lanes have a chunk waiting, counting a chunk staged in the merge or
offered at a lane's port. Under load several lanes always have chunks
waiting, so only full chunks leave and the value stream is not wasted on
partial beats. With one lane active, that lane's own waiting chunk does not
block its next partial chunk, so the 4-cycle rule holds and the result
leaves within the latency limit.

Offset merge
------------

The offset merge gathers up to eight offsets per lane from the lanes'
two-offset entries, four entries to a full beat. A full beat goes whenever
its turn comes in the round-robin. A partial beat (one to seven offsets) goes
only in a slot that no full beat wants, so partial beats never take capacity
from full ones. A lane whose oldest gathered offset has waited 256 cycles
takes a normal round-robin turn with its partial beat. Each lane's offsets
leave in order.

Output slices
-------------

Each output stream has a two-entry register slice beside the east pins. The
pin's ``val_tready`` (``off_tready``) enables the clock gate of the output
register directly, so the pin reaches one clock-gate enable rather than the
select of a 580-bit mux. The second entry catches the beat that was already
on its way when the output stalled, which lets the ready back to the merge be
a register. The value slice also gives the merge that register's next state
for the ready's look-ahead, so ``val_tready`` reaches the merge's ready
flops as well, through three gates. The slice loses and repeats no beat
under any pattern of ready, and a continuously ready sink receives one beat
per cycle.

Ring node and top registers
---------------------------

The top's ring node is hop 0. It holds ``ID`` (0x5450), ``LANES`` and
``SCRATCH``. The ring then passes lane 0 to lane ``LANES-1`` and leaves at
``ring_out_*``. Each node registers its output word, so the ring takes
``LANES+1`` ``ring_clk`` cycles end to end. The framing is in the interface
specification's "Configuration ring" section.

Reset stage
-----------

The reset stage registers ``rst_n`` once at the pin and then once more for
each destination (each lane, each input stage, the merges and the output
slices). Every copy is two registers behind the pin, so all of them leave
reset at the same edge. The registers that drive ``in<k>_tready``,
``val_tvalid`` and ``off_tvalid`` also take the pin's ``rst_n`` directly,
so those ports fall at the first edge that samples the reset low.

The top's ring node is reset by ``ring_rst_n`` straight from the pin, and
each lane by its own copy, one register behind the pin. A word sent at the
first ``ring_clk`` edge that samples the pin high reaches lane 0 one cycle
later, when the lane's copy has already risen. ``ring_out_valid`` is gated
with a register of the pin, which falls and rises with the lanes' copies,
so words that are still in the lanes when the reset starts do not leave the
array.

Floorplan
=========

Lane outline
------------

Inside the lane the data flows west to east. The four input RAMs stand in a
row at the west end, and the four value RAMs and the offsets RAM in a row at
the east end. All RAMs are R0 with their M4 pins facing west. Each RAM has a
pin channel on its west side for its read register and the hold buffers of
its inputs. The RAMs need about 50 ps of hold at every corner, which is about
five buffers for each live input. The 128x64 RAM has 80 live inputs (two
enables, two 7-bit addresses and 64 data bits, with the mask tied) and the
64x64 RAM has 78, so a lane holds about 3,600 hold buffers. Logic fills the
middle, and the wide buses cross the RAMs on M5 and M6. The RAM rows sit
flush with the core's north or south edge, because rows under 14 um beside a
macro get no tap cells.

The lane's size follows from its cell area and the shape of the top. We set
the core at the floorplan so that the synthesized netlist fills 53% of it,
counting cells, taps and RAMs:

.. math::

   A_\mathrm{core} = \frac{A_\mathrm{cells} + A_\mathrm{taps} + A_\mathrm{RAM}}{0.53}

The other 47% is the room for what the layout adds: scan flip-flops are
larger than plain ones, repair buffers and resizing, the clock tree and the
hold buffers at the RAM inputs (about 3,600 of 0.073 um\ :sup:`2`). Those
grew the cell area by 8 to 24% on ASAP7 blocks of this kind, so a lane that
starts at 53% should be routed at about 62%. The routed lane came to 63.7%.
The RAMs take 2,481 um\ :sup:`2` (eight of 8.36 x 33.6 um and one of
8.36 x 28 um).

The shape comes from the top, which must be about twice as wide as tall.
With the arrangement below, the top is :math:`2w + 36` um wide and
:math:`4h + 96` um tall for a lane of :math:`w \times h`. The first estimate
solved :math:`w = 4h + 78` with :math:`w h = A_\mathrm{core}`. The first
synthesis gave a lane 1.5 times the estimated cell count, and we kept the
lane 57 um tall and let its width grow, because a taller lane would add
four times its growth to the top's height while a wider one adds twice its
growth to the width. The top stays within 10% of 2:1.

.. list-table::
   :header-rows: 1

   * - item
     - first estimate
     - as built
     - run
   * - lane cells at synthesis
     - 28,000
     - 42,211 (14,903 registers)
     - signoff-lane-06
   * - RAMs
     - 2,481 um\ :sup:`2`
     - 2,481 um\ :sup:`2`
     - signoff-lane-06
   * - utilization at the floorplan
     - 53%
     - 53.03%
     - floorplan check
   * - utilization routed
     - about 62%
     - 63.7%
     - signoff-lane-06
   * - lane core
     - 17,442 um\ :sup:`2`
     - 18,602.9 um\ :sup:`2`
     - signoff-lane-06
   * - lane
     - 306 x 57 um
     - 326.5 x 57.0 um
     - route-05, signoff-lane-06
   * - top
     - 648 x 324 um
     - 688.9 x 323.5 um
     - top-route-08, signoff-top-04

The lane's outline is rounded to the row height (0.27 um) and the site
width, which gives 326.538 x 56.970 um. The placed lane of the first full
flow run reached 60% utilization before the clock tree (run place-01).

.. list-table:: Lane pins
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``in_*`` (323 bits)
   * - east
     - ``val_*`` including ``val_flush_ok``, ``off_*``, ``ring_in_*``,
       ``ring_out_*`` (374 bits)
   * - south
     - ``clk`` (middle of the edge), ``rst_n``, ``ring_clk``,
       ``ring_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``

Pins on the west and east edges are on M4 and M6, and pins on the south
edge on M5. The lane routes signals on M1 to M6 and has
nothing above M6, so the top can route M7 over it.

Top outline
-----------

The top is four rows by two columns of lane places. Lanes 0 to 3 form the
west column and lanes 4 to 7 the east column, with row 0 at the bottom. With
``LANES`` = 6, lanes 4 and 5 take rows 0 and 1 of the east column, and the
places of lanes 6 and 7 hold no lane. Every lane is R0. The channels between lanes and along the edges are 12 um wide. Between
rows 1 and 2 lies a band of 48 um that holds the keep-out in its west half
and the merges in its east half.

::

   y 324 +---------------------------------------------------+
         |  channel 12                                       |
         | W |   lane 3          | M |   lane 7          | E |
         |  channel 12                                       |
         | W |   lane 2          | M |   lane 6          | E |
         |====== band 48: keep-out (west), merges (east) ====|
         | W |   lane 1          | M |   lane 5          | E |
         |  channel 12                                       |
         | W |   lane 0          | M |   lane 4          | E |
         |  channel 12                                       |
   y 0   +---------------------------------------------------+
         x 0    W west strip 12, M middle channel 12,     x 648
                E east strip 12

The keep-out holds the die's process monitor and thermal sensor. It is
40 x 40 um, centred at (0.35 W, 0.5 H). In the drawing above that is
(226.8, 162) um, so it spans x 206.8 to 246.8 and y 142 to 182. In the top as
built it runs from (221.110, 141.730) to (261.110, 181.730) um, as the
keep-out check reports it. It is a hard placement blockage and a
routing blockage on M1 to M5. That x range lies over the west column, so the
keep-out can only sit in a horizontal gap between lanes, and at mid-height
that gap is between rows 1 and 2. The band is 48 um because the keep-out
needs 40 um plus 4 um halos above and below. This is the only place where
the top is wider than 12 um between partitions, and the floorplan check
reports it separately from the channels.

.. list-table:: Top pins
   :header-rows: 1

   * - edge
     - pins
   * - west
     - stream ``k`` beside row ``k`` for the west lanes (k = 0 to 3) and
       beside row ``k-4`` for the east lanes (k = 4 to 7), 323 bits each
   * - east, around mid-height
     - ``val_*``, ``off_*``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,
       ``ring_out_*``
   * - south
     - ``clk`` (middle of the edge), ``rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``

The stream of an east lane ``4+r`` enters beside row ``r``, runs east along
the channels above and below row ``r`` and turns into the middle channel to
the lane's west edge. The west lanes' outputs leave into the middle channel
and run east along the same channels to the merges and the east pins.

Routing supply
--------------

The two-column arrangement is chosen for routing supply. Over a lane the top
can route only on M7, which is vertical, so every west-to-east signal must
run in a horizontal channel. With two columns and eight lanes, a vertical
cut through the west column crosses only the east lanes' inputs
(4 x 323 bits), and a cut through the east column only the west lanes'
outputs (about 4 x 360 bits). Six lanes halve the first of these.
M2, M4 and M6 give about 62 horizontal tracks per um. After the rails,
straps and a 25% global-routing margin we count about 37 usable tracks per
um. Each lane's 323 inputs split between the channels above and below its
row, so an inner 12 um channel carries about 323 bits on 444 tracks, 73% of
its supply. The band is fuller of cells but carries the same share, and over
the keep-out it still has M6 across its whole height. With two rows by four
columns the first cut would carry about 2,600 bits, with the keep-out in it.

The first routed top (run record *Top placement at six lanes*) showed that
this count was too generous. Each lane brings its outputs out in the lowest 22 um of its east
edge, so the outputs of lanes 0 and 1 climb the middle channel beside row 1
together, 614 nets against about 750 vertical tracks. A 25% global-routing
margin then overflowed 11,032 gcell edges. The top therefore routes with no
margin, keeps the middle channel beside rows 0 and 1 free of cells, and sets
the east pins above lane 5; placed overflow is then 0. Spreading the lane's
east pins over its whole edge would give the channels their margin back.

The channel between rows 0 and 1 is the one exception to routing without a
margin. It carries half the inputs of lanes 4 and 5 and their repeaters to
the junction with the middle channel, and global routing counted it full
where detailed routing could not fill it: nets rerouted there after a
repair went round through the bottom channel, 130 um longer, and ended
over the slew limit (release-04). Global routing therefore holds back a
fifth of M2, M4 and M6 in that channel from x 180 um to the east lanes'
edge, keeps 30% of the slew limit in hand, and repairs slew again after its
own reroute. The routed stage sizes up the drivers of nets within 10% of
the limit before it buffers any (run record *Top slew in the channel
between rows 0 and 1, and hold repair to its margin*).

Six lanes keep the eight-lane outline, and the places of lanes 6 and 7,
about a quarter of the die, hold only the merges. A smaller outline at 2:1
with the keep-out at mid-height needs a lane of another shape with the same
area. Three columns by two rows, with the band between the rows, take a lane
of 174.474 x 106.650 um (395 rows), and three rows by two columns take one
of 271.296 x 68.580 um. Both keep the 12 um channels, the 48 um band and the
rounding of lane places to 0.192 um, and both were counted without a layout.

The count follows the one above. A lane's inputs are 323 bits and its
outputs about 360 with the ring. The lane's LEF has 323 pins on the west
edge and 374 on the east, of which 338 run to the merges and 36 belong to
the ring. The merges are taken at the east end of the band, so a west lane's
outputs cross every cut on their way east. Each um of horizontal channel
gives 37 usable tracks. Over the keep-out and its 1 um guard, 42 um of the
band, M6 is the only horizontal layer open. It is counted at its share of
the 37 tracks, 15.6 of the 62 raw tracks per um, which gives 9.3 usable
tracks per um. The worst cut is the one with the highest fill. In the first
two outlines below, the cut through the east column carries more bits
(1,440) but has more tracks, so its fill is lower (19% and 54%).

.. list-table:: Track count for six lanes (present outline from release-07, the others computed)
   :header-rows: 1

   * - outline
     - die w x h
     - aspect
     - worst cut
     - bits
     - tracks
     - fill
     - fits
   * - four rows by two columns of places (present)
     - 688.9 x 323.5 um (222,872 um\ :sup:`2`)
     - 2.13
     - west column, past the keep-out
     - 646
     - 2,374
     - 27%
     - yes
   * - three columns by two rows, band between the rows
     - 571.2 x 284.9 um (162,751 um\ :sup:`2`)
     - 2.00
     - column 1, past the keep-out (x 198.3 to 220.9 um)
     - 1,366
     - 1,485
     - 92%
     - yes
   * - three rows by two columns
     - 578.3 x 289.3 um (167,329 um\ :sup:`2`)
     - 2.00
     - east column
     - 1,080
     - 3,093
     - 35%
     - no, the keep-out lands on lane 1

Three columns by two rows fit. At their worst cut, the inputs of the two
lanes in column 2 and the outputs of the two in column 0 cross on the south
and north channels, on 5.9 um of band beside the keep-out and on M6 over it.
The fill of 92% keeps the 25% margin that the count holds back but little
more. The busiest channel of the present top carries 73%, and it routes
only with a fifth of its tracks held back in global routing. If each lane
split its nets evenly between the channels above and below its row, the band
would take 683 bits on its 608 tracks at this cut. The lanes of row 0 must
therefore send most of their nets through the south channel, and those of
row 1 through the north channel. The longest lane routes come to an
estimated 430 um, within the 450 um that the lane's port budgets assume
(see "Lane port budgets"). This outline would save 60,121 um\ :sup:`2`
(27%) of the present die.

It is listed as a later area job. It needs a new lane floorplan and pin
plan, a new sign-off of the lane, and a layout trial of the top that
confirms the count beside the keep-out. The top's own cells, about
7,200 um\ :sup:`2` in release-07 (its final area less the six lanes), would
then stand in the band east of the keep-out, the strips and the channels,
without the empty quarter that they now spread into.

Three rows by two columns do not fit. With three equal rows and one band,
mid-height falls in the middle row, and the keep-out at 35% of the width
lands on lane 1 in the west column (y 124.7 to 164.7 um against the lane's
128.4 to 197.0 um). A band that holds the keep-out must be the lane's height
plus 60 um tall. The top is then :math:`4h + 96` um tall, as now, and at 2:1
the outline is the present one. The routing alone would fit at 35%.

Clocking
========

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - ``clk``
     - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - 10 ns

Both clocks are rising-edge. The clock uncertainty is 35 ps for setup and
8 ps for hold in both modes. Every path between ``clk`` and ``ring_clk``
goes through a two-flop synchronizer (``tok_sync``) or is data held stable
by a four-phase handshake. Those paths are bounded with a maximum delay of
one ``clk`` period and have no hold check. There are no clock groups and no
blanket false paths.

Each lane builds its own ``clk`` tree from its clock pin at the middle of its
south edge. The RAMs' clock pins hang on the register tree instead of a
separate macro tree, so each RAM is clocked together with its read register
and the hold buffers stay few. The top's ``clk`` enters at the middle of the
south edge. The top's tree is built by the tree builder on every sink. Because the lanes fill the rest of the die, its buffers stand in the
channels, the west and east strips and the band, which are the only rows
with room. The builder balances the tree against each lane's insertion
delay, taken from the lane's timing view, so that the top's registers at a
lane boundary and the lane's port registers see about the same clock
arrival. A lane's clock pin therefore sees a shorter latency than the
top's registers, about 280 ps against a mean of 330 ps at FF after the tree
of run top-route-08.

The input stages' port registers are the exception. Their hold budget is
0 ns from the mean arrival, and at the mean the 5% derate on the latency
that they do not share with the reference register leaves them about 55 ps
short at FF. After the tree, each clock gate whose registers mostly take a
stream input is moved up the tree so that these registers are clocked 35 ps
ahead of the mean at SS, inside sign-off's window of 5% of the period
(58.8 ps) for port registers.

The insertion, 455 to 505 ps at SS in the closing runs so far, is set by
the lanes' clock pins rather than by the far clock gates, and the number of
buffer levels that the builder puts in front of those pins follows the
placement (run record *Where the top's setup and clock insertion went with
the new mesh*). Each pin must be reached about 200 ps (the
lane's own insertion) before the top's registers, and the builder's
branches to the pins, up to 424 um of channel from the port, take about
245 ps. With the pins off the tree, the registers alone came out 60 ps
earlier, while taking the whole west strip off saved 9 ps (run record *Top
clock tree: arrivals by branch, and tree trials*). Branches of our own to
the pins were tried and not kept, because they slowed the registers' tree
or reached the farthest pin too late. ``clk`` stays at the middle of the
south edge, because with the pin at x 264, 300, 390 or 430 um the builder's
tree came out 20 to 54 ps later at the tree stage. A pin near x 260 um becomes the better place
only with a branch of our own to the lanes, since it brings the farthest
lane pin from 424 to 340 um.

Hold repair keeps 10 ps over the 8 ps uncertainty at the tree and global
route stages, where the wires are estimates, and 5 ps on the extracted top,
where sign-off read 16.1 ps of hold against the flow's 16.2 ps (release-03).
At the top the repair stops at these margins: ends that already meet them
get no more delay cells, which took the top from 7,297 hold cells to 2,443
in the trials of the run record *Top slew in the channel between rows 0
and 1, and hold repair to its margin*.
The lane keeps 10 ps on its extracted wires too, because timing across the
hierarchy read hold inside a lane 4 to 6 ps worse than the lane alone. The
kit's hold delay cells (``HB1xp67`` to ``HB4xp67``) serve hold repair at the
top only, and a stream input's port buffer is made one of them where setup
keeps 150 ps. On the extracted top the stream and result inputs are repaired
with 5 ps more, the window within which a chip's timer may take another
register near the mean as the budgets' reference, so that they keep their
5 ps against the earliest of those registers (run record *Hold of the top's
inputs against any register near the mean*).

``ring_clk`` clocks only the ring nodes, the shadow registers and the ring
side of the handshakes, a few hundred registers per lane. It enters on the
east edge and follows the ring from node to node. Its tree is not balanced
to ``clk``.

Clock gates are ICG cells (``ICGx1_ASAP7_75t_R``) behind the
``tok_clock_gate`` wrapper, with their test enable tied to ``scan_en``. They
gate the side-band rows of the three lane FIFOs, the merges' staging
registers and the registers of the output slices.

Resets
======

Both resets are synchronous and active low, and no register in the design
has an asynchronous reset (ASAP7's scan flip-flops have none). Datapath
registers that need no reset get none. What a reset does at the ports, and
the minimum lengths of 4 cycles of each reset's own clock, are given in the
interface specification's "Resets" section. Here we derive those lengths.

.. list-table::
   :header-rows: 1

   * - reset
     - pipeline to the logic
     - crossing into the other domain
     - minimum
   * - ``rst_n``
     - pin register, then one copy per destination (2 ``clk`` cycles), with
       the port ready and valid registers also on the pin
     - none needed
     - 4 ``clk`` cycles
   * - ``ring_rst_n``
     - the top's node on the pin, each lane on one register behind it
       (1 ``ring_clk`` cycle)
     - two-flop synchronizer into ``clk`` in each lane (2 ``clk`` cycles)
     - 4 ``ring_clk`` cycles

A synchronous reset keeps its length as it passes the reset registers, so
the pipeline only delays it. Every copy of ``rst_n`` has the same depth, so
all the core logic is in reset together for as many edges as the pin was
low, and it leaves reset at one edge. Nothing held from before the reset can
then pass from a register that is still running into one that has already
left reset. On ``ring_clk`` the top's node leaves reset one edge before the
lanes. Words travel from it towards the lanes, so a lane that leaves reset
receives only words that the node took after its own reset.

The port registers take both the pin and a copy. They are in reset from
the first edge that samples the pin low until the copy rises again, provided
the two windows join. The copy's window starts two
edges after the pin's, so the pin must be low for at least two edges, or a
port could show one cycle of stale state in the middle of a reset. The
minimum of four cycles leaves two edges of margin over that, which also
covers a lane that registers its reset once more inside.

The ring reset must also reach the ``clk`` side of each lane. It passes the
two-flop synchronizer there, which needs the level to be low for at least two
``clk`` edges. The shortest allowed ring reset is 40 ns, more than 30 ``clk``
cycles, so the ``clk`` side always sees it. The ``clk`` side then latches
the clear until the lane adopts it, so the lane need not reach a batch
boundary while the ring reset is still low.

The core reset needs nothing from the ring side. The ``clk`` side of the
status handshake restarts by waiting for the ring side's acknowledge to
fall before it raises a new request, so a core reset shorter than one
``ring_clk`` cycle cannot leave that handshake stuck. The status copy that
the ring side captures has no reset and is reloaded only while the request is
low, so a core reset never changes it while the ring side is sampling it.

A core reset alone empties the input stages, the lane pipelines, FIFOs, end
queues and accumulators, the merges and the output slices, and clears the
counters and high-water marks. It leaves the active configuration, the
shadow registers and the commit handshake alone, because those belong to the
ring reset, and the ring keeps running. The reset clears the matcher's batch
state, so a commit that is pending, or arrives during the reset, is adopted
during it and then stops being pending.

A ring reset alone clears the shadow registers, the top's ``SCRATCH`` and
both handshakes, and abandons a pending commit. The ``clk`` side presents an
all-zero set as pending, and the matcher adopts it like any other set: at
the next batch boundary, or at once if no batch is in progress. The active
configuration register has no reset of its own and is cleared only this way.
A batch in progress completes with the configuration it started with, and
the lane is then disabled until a new set is committed. At power-up both
resets are applied. The core reset clears the batch state, so the zero set
is adopted during the reset and the configuration is defined before either
reset ends.

Modes and scan
==============

The modes are ``func`` and ``shift``. Every flip-flop is a scan flip-flop.
Synthesis maps to ``DFFHQN`` cells, and the flow swaps each for an ``SDFH``
of the same drive after the floorplan. ``SDFH`` has only a QN output, so the
chains invert, and a shift simulation must expect the polarity that follows
from each chain's length.

Each lane has nine chains: eight on ``clk`` and one on ``ring_clk``
(``scan_in[8]`` to ``scan_out[8]``). No chain mixes clocks, and no chain ends
on the first stage of a synchronizer. The flow stitches the chains by
location after a first global placement and balances their lengths. At the
top, chain ``j`` runs from ``scan_in[j]`` through lane 0 to lane
``LANES-1``, then through a segment of the top's own flip-flops of the
matching clock, and out at ``scan_out[j]``. The segment comes after the last
lane, so that every lane pin keeps the connection that the RTL gives it and
only the ``scan_out`` ports are rewired. In the RTL the lane's
``scan_out`` is tied to 0 and its ``scan_in`` is unread.

``scan_en`` drives the scan enable of every scan flip-flop and the test
enable of every clock gate, so the gated registers shift. It gets its own
buffer tree. In ``func`` it is held at 0 by case analysis, because the
functional paths are timed with the scan multiplexers in their functional
position. In ``shift`` it is a data input on ``clk`` with the scan ports'
budget, 2.0 ns late and 0 ns early from the mean clock arrival. That leaves
the tree 7.9 ns of the 10 ns shift cycle after the flops' setup and the
uncertainty, and makes it meet the early edge with hold repair like any other
input. Because it is timed, every stage of the flow builds, repairs and times
the tree in both modes, and the clocks through the clock gates, which a held
test enable would stop in the timer, reach the gated flops in ``shift``.
Chain 8's flops on ``ring_clk`` take ``scan_en`` from ``clk`` as well, since
both clocks come from the tester at the same rate in this mode. There is no
capture mode, so capture timing with ``scan_en`` switching is not analysed.

Power
=====

The lane's grid has M1 and M2 rails, M5 and M6 straps tied to the RAMs'
supply pins, and its supply pins on M6. The RAMs' supply pins are M4 bars
96 nm tall, an even multiple of the M4 width, which the kit's rules forbid,
so the lane must not draw M4 of that height: each V4 landing on a bar is
72 nm of M4 with one cut, inside the bar (run record *Landings on the RAMs'
supply bars*). The top has M7 straps 9.6 um apart
for each net, landing on the lanes' M6 pins, and an M8 and M9 mesh above
them. The M7 pitch is set by the drop along the lanes' M6 pins between two
landings: at 19.2 um, and with the lane's power from its sustained workload,
the top's drop was 2.35% on VSS.

The mesh is fed from bumps on M9 on one checkerboard of sites 61.44 um
apart in x and y, VDD and VSS alternating, each site midway between the two
rails' straps (run record *Bumps on one checkerboard*). The bumps of one
rail stand 86.9 um apart on the diagonals, a flip-chip pitch, and each is
modelled as a 12 um pad on its own rail's M9 strap. With bumps that far
apart, each bump's current spreads through the few straps under its pad, so
M8 and M9 both have straps of 2 um, the widest that the kit allows, in a
VDD and VSS pair every 6.144 um, the closest pitch that 1 um spacing allows
and that divides the bump pitch. Neither layer carries signals. On the
earlier mesh of 1.6 um straps, 10.24 um apart on M8 and 30.72 um on M9, the
same bumps gave 3.50% on VDD and 3.75% on VSS (run record *Power mesh for
bumps 61.44 um apart*).

The static drop allowed per rail is 3%, shared as 0.75% in the lane and
2.25% at the top because the two drops add. The lane's own sign-off feeds its
grid only at the points where the top's M7 straps land. Its figure therefore
includes the drop along its M6 straps between those points, which feeding
the whole pin would hide.

The RAMs of a lane count 21.5 mW (2.5 mW for each 128x64 and 1.5 mW for
the 64x64). The grid is sized for 4.5 W/mm\ :sup:`2` over the lanes of
326.5 x 57.0 um. The lane's power is measured by its sign-off run, and the
measured figure stands in the "Targets" table of *SPLIT_PART tokenizer
array* (the repository's overview), with the run that gave it.

Timing budgets
==============

Cycle budget
------------

Of the 1.176 ns cycle, 35 ps go to uncertainty, about 60 ps to clock to
output and setup, and 5% to on-chip variation. That leaves about 1.0 ns of
logic at the SS corner on RVT and LVT cells, roughly 12 to 15 levels of
NAND, NOR and AOI gates, or one 32-bit add and a mux.

A RAM read takes 218 ps after the clock, and because the RAM models have a
typical view only, it is derated by 10% to 240 ps. Every RAM output goes
straight into a register. Timing figures that rest on the RAM models are
estimates.

The three one-cycle loops are the overlap state, the field-index carry and
the fill pointer. Each is reduced to an add or a table lookup and a mux, with
all wide work done in the stage before or after it.

Latency
-------

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - top input stage
     - 1
   * - lane, stages 1 to 15
     - 15
   * - value merge and output slice
     - 3
   * - flush age of a partial chunk
     - 4
   * - total, against a limit of 24
     - 23

The limit and its measurement are defined in the interface specification's
"Latency" section. More than two record ends in one beat share the offsets
FIFO's two offsets per cycle, so the later records of such a beat are
delayed. The bench reports that burst latency beside the limit.

Lane port budgets
-----------------

The lane's port budgets come from the top's wire lengths. The top drives
every lane input from a register and takes every lane output into a
register. The longest of those routes is about 450 um, either from the west
strip to an east-column lane or from a west-column lane to the merges in the
band's east half. Buffered on M4 to M6 at SS that costs about 260 ps. Adding
about 50 ps of clock to output, 30 ps of skew between the top's and the
lane's port registers and 5% variation gives about 360 ps, which we round up
to 0.40 ns. That leaves 1.176 - 0.40 - 0.035 = 0.74 ns inside the lane.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (max / min)
     - output delay (max / min)
   * - ``in_tdata``, ``in_tuser``, ``in_tlast``, ``in_tvalid``,
       ``val_tready``, ``off_tready``, ``val_flush_ok``, ``rst_n``
     - ``clk``
     - 0.40 / 0 ns
     -
   * - ``in_tready``, ``val_*`` and ``off_*`` outputs
     - ``clk``
     -
     - 0.40 / 0 ns
   * - ``ring_in_*``, ``ring_rst_n``, ``ring_out_*``
     - ``ring_clk``
     - 2.0 / 0 ns
     - 2.0 / 0 ns
   * - ``scan_in``, ``scan_out`` (``shift``)
     - both, 10 ns
     - 2.0 / 0 ns
     - 2.0 / 0 ns

Every lane port is registered at the lane's edge, except that
``val_tready`` and ``off_tready`` act on the output registers in the same
cycle. That path must fit the 0.74 ns inside the lane.

Top port budgets
----------------

The top's budgets are set by its neighbours. The table-scan units that feed
the streams adjoin the west edge, the result writer is across the die, and
the reset source adjoins the south edge.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (max / min)
     - output delay (max / min)
     - left inside the top
   * - ``in<k>_t*``
     - ``clk``
     - 0.47 / 0 ns
     - 0.47 / 0 ns
     - 0.67 ns
   * - ``val_t*``, ``off_t*``
     - ``clk``
     - 0.59 / 0 ns
     - 0.59 / 0 ns
     - 0.55 ns
   * - ``rst_n``
     - ``clk``
     - 0.30 / 0 ns
     -
     - 0.84 ns
   * - ``ring_in_*``, ``ring_rst_n``, ``ring_out_*``
     - ``ring_clk``
     - 4.5 / 0 ns
     - 4.5 / 0 ns
     - 5.47 ns
   * - ``scan_in``, ``scan_out`` (``shift``)
     - both, 10 ns
     - 2.0 / 0 ns
     - 2.0 / 0 ns
     - 7.97 ns
   * - ``scan_en`` (``shift``)
     - ``clk``, 10 ns
     - 2.0 / 0 ns
     -
     - 7.97 ns

``scan_en`` is held at 0 by case analysis in ``func`` and has the budget of
``scan_in`` on ``clk`` in ``shift`` (see "Scan"). In the SDC every input,
the two clocks included, is driven by ``BUFx4_ASAP7_75t_R`` (RVT), and every
output drives 5 fF at the lane's ports and 10 fF at the top's. The timing
views are the exception. They are written with no driving cell on any port,
because a view counts a port's driver into its arcs, and the clock port's
into every arc. The input
delays count from the mean clock arrival at the port registers. The
``rst_n`` path is the longest of the top's port paths, about 600 um from the
south pin to the far input stages, and its 0.84 ns covers that.

ECO 1: protocol-error status
============================

Release 1.3 adds ``LAST_ERROR`` to the lane's ``STATUS`` register after
release 1.2 was signed off. The released RTL, constraints and flow stay as
they are, so make still builds release 1.2's databases, and the change is a
patch that make applies to a copy of the sources. The patched lane is
synthesized by the same script, and that netlist is what the changed layout
is proved equal to. The patched synthesis has 39 more cells than the
released one: the sticky flop with its set term, bit 87 of both statistics
registers, and a read multiplexer for ``STATUS`` bit 2 that synthesis
rebuilt from scratch.

The ECO is one stage on the lane's routed and filled database
(``flow/eco/lane/last_error.tcl``). It draws the three new flops' cones as
the patched netlist has them, on the existing nets that carry the same
signals: the skid's terminator-mask outputs, ``skid_valid`` and
``skid_last``, the registered core reset, and the two bundles' select nets.
For the read bit it does not copy the rebuilt multiplexer. At address 6 the
released multiplexer gives 0 on bit 2, so one AO31 gate in front of
``u_ring_node.out_data[2]`` adds the term "data word of this node's read of
address 6 AND copy bit 87". That keeps the ECO at about 30 cells where a copy
of the cone would add 30 gates and leave 25 released ones without a load.

The new cells go on filler cells only. The stage takes out the fillers under
each new cell, leaves every logic, tap and clock cell where it stands, and
fills what is left of each gap again. Each new flop sits beside a flop of
its bundle and takes that flop's clock leaf and scan enable. The sticky flop
is on an ungated ``clk`` leaf, so that its synchronous clear sees the clock
during a core reset. The bundles have no clock gates of their own (their
flops hold through an enable multiplexer), so the new bits take the same
leaves as their neighbours, and the stage checks that no clock gate lies
between each leaf and its clock pin. The new flops join the chain of their
clock right behind that neighbour, with any hold buffers of the old link in
front of them.

The set term spans the lane, from the skid at the west edge to the register
block 190 um east. Every new cell input whose driver stands more than 40 um
away gets a ``BUFx4`` beside that driver, so the weak gates keep their slew
and an existing net sees one buffer input in place of the new wire. Hold is
checked on every new and rewired end at FF in both modes, and a ``BUFx2`` is
added where an end misses the routed margin of 10 ps. Routing is
incremental: the nets of new cells and the nets that lost or gained a pin
lose their wires and are routed again, and the rest stay as they were.

ECO 1 leaves the array as it stands. The lane's abstract comes out byte for
byte equal, and only the lane's GDS, netlist, Liberty views and SPEF change.
The array's GDS is merged with the new lane, and its own timing views are
written on the new lane's.

ECO 2: the value merge's ready
==============================

ECO 2 added the first look-ahead of the value merge's ready to release
1.2's routed array, and to array B's, in the same way as ECO 1: a patch on
top of ECO 1's patched sources, synthesized by the released script into the
netlist that the changed layouts are proved equal to. It changed the next
state of the three staging flops of each lane (``open_q``, ``second_q`` and
``complete_q``). With ``take`` a word taken this cycle:

* ``complete_q`` takes ``second_q`` OR ``val_tend`` on a take, and otherwise
  the released next state, which for no take is "staged and not granted",
* ``second_q`` takes NOT (``second_q`` OR ``val_tend``) on a take, and
  otherwise holds,
* ``open_q`` was NOT ``complete_q``'s next state, OR the beat register will
  advance AND no other lane is busy (holds a chunk or takes a word).

That condition left out the round-robin order, so beside any other busy lane
the ready still fell for a cycle on every chunk. ECO 3 replaces the
condition on ``open_q`` and keeps the rest of ECO 2.

The stage (``flow/eco/top/merge_ready.tcl``) draws that logic for each lane
on the nets that already carry its inputs: the lane's ``val_tvalid`` and
``val_tend`` where the merge's own loads take them, the registered merge
reset, the staging flops' outputs, the old next state of ``complete_q``,
and the outputs of ``beat_valid`` and of the value slice's ``skid_valid``.
The old cones of ``open_q`` and ``second_q`` have no load left and are taken
out. A busy lane's signal reaches the five other lanes' staging, so it has a
``BUFx6f`` of its own. The new cells go on filler cells beside the flops
they feed or the pin copies they read, and routing, hold and the checks are
as in ECO 1. On the released array the stage adds 86 cells and takes out
25, moves or resizes none, and routes 128 nets again with no router
violation.

ECO 3: the value merge's grant in the next cycle
================================================

ECO 3 makes the ready's look-ahead exact (see "Value merge"). Its patch goes
on top of ECO 2's, and the layouts with ECO 2 are its start. ``open_q``
takes NOT ``complete_q``'s next state, OR the lane is granted in the next
cycle. With M the next state of the round-robin order (``after_last_q``,
the lanes after the last grant), lane j comes before lane i when M_j OR
NOT M_i for j < i, and when M_j AND NOT M_i for j > i. The grant of lane i
in the next cycle is blocked when the beat register stalls in the next
cycle, or another lane j that comes first holds a chunk in the next cycle.

The stage (``flow/eco/top/merge_grant.tcl``) draws that for each lane on
the nets of the layout. Three choices keep the lane pins and ``val_tready``
few gates from the ready flops:

* The chunk that another lane holds in the next cycle is ``complete_q``'s
  next state without this cycle's grant. The lane granted now comes last in
  the next order, so it blocks no lane either way, and each lane's own
  ``complete_q`` next state stays as ECO 2 drew it.
* M and the beat register's next state are drawn again from the registers,
  because the merge's own next states come late behind the beat register's
  advance, whose buffer tree reaches every word register.
* The stall is NOT ``val_tready`` AND terms of registers, so the port's
  ready reaches the ready flops through three gates.

ECO 2's gate in front of each ``open_q`` and its cones (the busy signals,
the idle groups and the advance term) are taken out, and ECO 2's
``take_n`` gate of each lane gives way to a stronger one that also drives
the new terms. On the released array the stage adds 115 cells, takes out
46 of ECO 2's, moves or resizes none of the released array's cells, and
routes 171 nets again with no router violation. Its new paths keep at least
100 ps of setup slack at SS in the flow's timing, and no hold cell was
needed. On array B the stage also gives the clock leaf of the port
registers past the 5% window the tree's double-spacing rule and routes the
four signal nets coupled to it again, so that they keep off it
(``ECO_SPACED_CLOCK_NETS``). The rerouting of ECO 2 and ECO 3 near the merge
had moved the port registers' mean arrival earlier and widened B's window.

Derivative B: six lanes on a smaller outline
============================================

Derivative B puts release 1.3's function, the patched sources of ECO 1, on
three columns by two rows of a squarer lane. It is built beside release 1.3
(``make b``) from the patched lane netlist and an array synthesized from the
patched sources by the released script. The first floorplan stopped at the
array's detailed routing, because the keep-out stood on channel C0-1. The
second floorplan moves the lane grid east of the keep-out and routes clean.
The figures below come from the run records *Derivative B: lane B and the
array's trials* and *Derivative B: the second floorplan, with the lane grid
east of the keep-out*.

Lane B keeps the lane's cells, RAMs and 53% utilization on 395 rows,
174.636 x 106.650 um (18,625 um\ :sup:`2`). The four input RAMs stand at the
west end and the five output and offsets RAMs at the east end, two or three
against the north edge and the rest against the south edge, every one R0
with its pin channel on its west side. The middle of the height is left to
the data path. All 697 edge signal pins are on M6. The inputs keep to the
north 80% of the west edge, where they face the array's outer channel in
both rows, and the results and the ring to the south 80% of the east edge,
where they face the band. Clock, reset and scan pins stay at the middle of
the south edge on M5. Lane B routed with 0 violations at +161.3 ps of setup
at SS and +12.9 ps of hold at FF (the flow's final figures).

.. list-table:: B's outlines
   :header-rows: 1

   * - level
     - outline
     - goal
   * - lane B
     - 174.636 x 106.650 um, 18,625 um\ :sup:`2`
     - at most 18,700 um\ :sup:`2`
   * - array B, second floorplan
     - 629.760 x 290.304 um, 182,822 um\ :sup:`2`, 2.17 to 1
     - at most 184,000 um\ :sup:`2`, 1.8 to 2.2
   * - array B, first floorplan (stopped)
     - 571.776 x 290.304 um, 165,988 um\ :sup:`2`, 1.97 to 1
     - at most 166,000 um\ :sup:`2` at the time

Second floorplan
----------------

Lane k takes column k % 3 of row k / 3. Row 0 stands mirrored (MX), so that
every lane's south edge, with its clock, reset and scan pins, faces the band
between the rows, and row 0's origin is 11.974 um, which puts the mirrored
lanes' M6 pins on the array's M6 tracks (see "First floorplan" below). The
channels between the columns, along the north, south and east edges are
12 um or less, and the band is 53.216 um.

The keep-out is centred at 35% of the die's width, so it moves with the die.
With columns that start at the west channel it always covers C0-1: the die is
3w + 48 um wide for a lane of width w, the keep-out's centre lies at 1.05w +
16.8 um and C0-1 spans w + 12 to w + 24 um. The lane grid therefore starts
at x = r, and C0-1's west edge, r + w, must lie a guard g east of the
keep-out's east edge, 0.35 (r + 3w + 36) + 20 um. That gives 0.65 r >=
0.05 w + 32.6 + g, so r >= 69.7 um for w = 174.636 um and g = 4 um. The
floorplan script steps r on the 0.192 um grid until the guard holds, and
stops at 69.888 um. The keep-out then spans (200.428, 125.260) to (240.428,
165.260) um, inside column 0's part of the band and 4.096 um west of C0-1.

.. list-table:: Gaps of the second floorplan
   :header-rows: 1

   * - gap
     - width
     - kind
   * - west of column 0
     - 69.888 um
     - region of the top (west area)
   * - C0-1, C1-2
     - 11.988 um
     - channel
   * - east
     - 11.988 um
     - channel
   * - south, north
     - 11.974 um, 11.814 um
     - channel
   * - between the rows
     - 53.216 um
     - region of the top (band, with the keep-out)

A gap between a partition and the edge counts as a channel where it only
carries wires and its width is free, and as a region where it holds top
logic and the floorplan forces its width. The west area is a region: the
keep-out's position sets its width, and it holds the input stages of
streams 1, 2, 4 and 5 (5,200 cells in an inclusive placement region that
ends 12 um west of the lanes' edge pins) beside the stages of streams 0 and
3, which the placer puts there unaided, with the first repeaters of the far
streams and filler and decap in the rest. Left free, the placer had put the
stages of the far streams inside C0-1, half way to their lanes, and their
wires filled C0-1 where it meets the band. Held against the lanes' edge, the
stages covered lane 0's and lane 3's input pins and global routing
overflowed down that edge.

Each stream enters the west edge beside its lane's row. The outer channel
cannot take all 646 inputs of a row's two far lanes (about 444 usable
tracks over column 0), so 101 bits of each far lane, those whose lane pins
lie nearest the band, enter beside the band and come down C0-1 and C1-2 in
equal shares. From the outer channel inwards a row's west pins hold the far
lanes' outer bits (column 2's outermost), then column 0's stream, then the
far lanes' band bits. The results and the ring leave the east edge within
the band's height (a 48 um span around mid-height), clear of the east
channel's junctions with the band, where lanes 2 and 5 bring their results
in. ``clk`` enters the south edge at x 343.836 um, on the M5 track under the
middle column's lane clock pins.

The table compares the plan's count with global routing in run top-b-10.
A cut is counted as the nets whose routing guides cross it, against the raw
tracks there. A buffered bit counts once for each of its nets across the
line, so the counts are above the plan's bit counts where repeaters stand
beside the junctions.

.. list-table:: Cuts of the second floorplan (top-b-10, row 0 side)
   :header-rows: 1

   * - cut
     - plan
     - global routing
   * - C0-1 where it meets the band
     - about 475 nets on about 771 raw vertical tracks
     - 603 nets on 1,103 raw tracks of M3, M5 and M7 (M3 306 of 333)
   * - C1-2 where it meets the band
     - about 475 nets
     - 606 nets on 1,103 (M3 306 of 333)
   * - through the keep-out (band, south and north channels)
     - about 1,340 nets on about 1,690 usable tracks
     - 1,384 nets on 4,802 raw tracks (592 in the band, 400 south, 392
       north)

Global routing ended with no overflow and detailed routing with no
violation, in 6 minutes. In the first trial of this floorplan, with the
stages free, C0-1 carried 713 nets where it met the band against 505 in
C1-2, and detailed routing stopped at 4,254 violations, 2,592 of them at
C0-1's two junctions.

Clock and power of the second floorplan
---------------------------------------

``clk`` enters under the middle column, so the farthest lane clock pin is
about 187 um along the band from the point where a trunk over lane 1 would
meet it, against 387 um from the middle of the south edge. B's own trunk
(``make b B_CLOCK_STAGE=flow/b/top/cts.tcl``) rises over lane 1 on M7 and
runs along the band on M6 and M7, with a tap for each column's registers,
small buffers at the lane pins and taps for the port registers' gates.
Routed, it reached the top's registers at a mean of 377.5 ps at SS against
the aim of 400 ps, with the stream port registers within -43.1 to +40.4 ps
of the mean and 1,962 hold cells, but detailed routing did not close in
the stage's one router call (run record *Derivative B: a clock trunk of our
own*). B therefore ships the released top's tree from the new port
position, which reaches the top's registers at a mean of 507.7 ps at SS
in sign-off and leaves 8 port registers up to 63.8 ps from that mean,
against 58.8 ps (listed as open). B's tree reaches 4,552 registers within 5 ps of the mean at SS,
more than the released array's, and the earliest of them at FF is about
14 ps ahead of the mean, so B repairs its stream inputs' hold with a
window of 30 ps instead of 5 (``PORT_HOLD_WINDOW``). The hand-off views
then keep +13.3 ps of hold at FF against the earliest register near the
mean.

The grid is release 1.3's, and the chip's checkerboard of bumps 61.44 um
apart gives 11 x 5 sites on B's die, 27 for VDD and 28 for VSS. Sign-off
puts each lane's current in at its M6 straps' ends and middles, so a
lane's current reaches the mesh where its straps meet the M7 straps, not
over its area (run record *Derivative B: the IR trial checked against
release 1.3's grid*). With lane B's own sign-off run for the lanes'
power, array B reads 1.481% of static drop in sign-off, and the lane's own 0.248% is
added to it by the IR sum. Lane B's sign-off stays fed at the first
floorplan's M7 landings, which leave a longer unfed strap end (9.30 um)
than the second floorplan's (8.91 um, 0.384 um further west), so its
figure errs high.

First floorplan
---------------

In the first floorplan the columns started at a 12 um west strip, with
12 um channels. The band between the rows is 53.2 um: the planned 48 um plus
the 5.376 um that the die goal allows on the 0.192 um grid, because global
routing overflowed by 2,118 edges at the keep-out with 48 um. The keep-out
stands at (0.35 W, 0.5 H), (180.1, 125.3) to (220.1, 165.3) um, over
channel C0-1 in the band. Row 0 stands mirrored (MX), so that every lane's
south edge faces the band.

A mirrored lane's pin at height y lands at y0 + H - y. The array's M6 tracks
lie at 0.016 + 0.064 n um, and so do the lane's, so a mirrored M6 pin lands
on a track when y0 + H = 0.032 (mod 0.064). With H = 106.650 um that is
y0 = 0.006 (mod 0.064), and row 0 takes 11.974 um, the largest such origin
within its 12 um channel. M4 would need y0 + H = 0.024 (mod 0.048), which no
M6 origin meets, so the lane has no M4 edge pins. Row 1 and the columns keep
origins on the 0.192 um grid. The array's west pins give each stream a third
of its row's edge, with streams 2 and 5 nearest the outer channels.

``clk`` enters at the middle of the south edge. The trial built the stock
tree with the lanes as sinks and did not build the trunk over lane 1 that
the plan names. The latest top register saw 503.2 ps at SS against the
400 ps aim, and the tree and global routing added 2,164 hold cells against
the 4,000 allowed.

The grid is release 1.3's (M7 straps 9.6 um apart per net over the lanes,
M8 and M9 straps 2 um wide a pair every 6.144 um, the kit's widest straps at
its closest pitch), fed by the chip's checkerboard of bumps 61.44 um apart,
25 a rail on B's die. With the six lanes at 36.91 mW each, sign-off's IR
check read 1.440% on VDD and 1.455% on VSS at the array, within its 2.25%
share and below release 1.3's 2.074%, where the plan had estimated 2.8 to
3.0%. The lower figure comes from where sign-off puts a lane's current,
not from margin: release 1.3's long lanes put up to 70% of it in at their
straps' middles and load one column of VSS bumps to 31.9 mA, against
22.9 mA for lane B (run record *Derivative B: the IR trial checked against
release 1.3's grid*). The mesh needed no change.

The review recounted the worst cut, column 1 past the keep-out, with all
374 east pins of the column-0 lanes, the scan hops and the copies of reset,
``ring_clk`` and ``scan_en``: about 1,444 bits on 1,487 usable tracks, 97%.
The trial bore the horizontal count out once the band had grown: the cut
routed globally with no overflow. What it did not count is the vertical
supply of channel C0-1. Beside each row it carries one lane's results up to
the band and the next lane's 323 inputs in from the outer channel, about
700 bits on 12 um of M3, M5 and M7, some 770 raw tracks less the straps.
Channel C1-2 carries the same and routed nearly clean, but C0-1 meets the
band under the keep-out, where M1 to M5 are closed, so its results must
change layers inside the channel beside two lanes' pin windows. Detailed
routing left 9,919 violations, 8,623 of them in C0-1 beside the lanes.

A wider C0-1 would cure it, but the top's channels may be at most 12 um
wide, and the die goal's allowance over the planned outline, 3,085
um\ :sup:`2`, went to the band, which overflowed by 2,118 edges without
it. B therefore stopped at this trial. A later attempt needs a keep-out that
does not fall on a channel, or a channel rule that lets C0-1 grow where it
meets the keep-out.

Risks
=====

* Without SLVT, the byte crossbar, the prefix counts and the overlap
  resolution must close on RVT and LVT alone. They are split over stages 5
  to 11 so that no loop holds more than an add and a mux.
* The RAM read leaves under 900 ps in its cycle, and the RAM's timing is a
  typical view with a 10% derate. Each read goes straight into a register.
* About 2,600 input bits leave the west edge for eight lanes, around a
  keep-out that sits across their direct path. The first global route of
  the top showed the channel loading above to be too generous, and the top
  now routes with no margin but in the channel between rows 0 and 1 (see
  "Routing supply").
* Both output streams run at full capacity at the design point. Any beat
  lost to a partial chunk or a merge bubble shows up as an input stall, so
  the sustained workload records each FIFO's high-water mark beside the beat
  rate.
* The RAMs need about 3,600 hold buffers per lane in their pin channels. If
  the first placement shows more, the lane grows and the top with it.
