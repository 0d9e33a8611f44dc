=========================================
SPLIT_PART tokenizer array: interfaces
=========================================

The array ``tok_array`` evaluates SPLIT_PART(string, delimiter, n) on ``LANES``
independent string streams (6 in this design, from 6 to 8). Each stream feeds one ``tok_lane``
partition. The results of all lanes leave on one value stream and one offset
stream. A register ring on its own clock configures the lanes. This document
states what is seen at the ports and registers of both levels, in enough
detail to build a checking testbench from it.

Both clocks are rising-edge. ``clk`` is the core clock (850 MHz,
1.176 ns). ``ring_clk`` is the ring clock (100 MHz) and is asynchronous to
``clk``. All streams follow AXI4-Stream: a transfer happens in a ``clk`` cycle
in which both ``tvalid`` and ``tready`` are high, and a source holds its beat
stable until it transfers.

Input stream
============

Beat layout
-----------

Each beat carries 32 bytes. Byte ``i`` is ``tdata[8*i+7:8*i]``.

.. list-table::
   :header-rows: 1

   * - field
     - width
     - meaning
   * - ``tdata``
     - 256
     - 32 stream bytes, byte 0 first
   * - ``tuser[31:0]``
     - 32
     - bit ``i`` set: byte ``i`` is a terminator that ends a record
   * - ``tuser[63:32]``
     - 32
     - bit ``32+i``, read only where bit ``i`` is set: the record that
       byte ``i`` ends is NULL
   * - ``tlast``
     - 1
     - the beat holds the last terminator of a batch

A record is a run of string bytes followed by one terminator byte. The
terminator belongs to the stream but not to the string, and its data value is
ignored. An empty string is a terminator alone. A NULL record is a terminator
with its NULL flag set and no string bytes: it directly follows the previous
record's terminator, or starts the batch. A source must not send string bytes
before a NULL terminator. If it does, the record's end offset is still flagged
NULL, but its value bytes and the batch's later end offsets are unspecified.
A record may span any number of beats, but never two batches.

A batch is a run of records that ends with a ``tlast`` beat. The bytes of a
``tlast`` beat after its last terminator are padding and are discarded, so a
batch need not be a multiple of 32 bytes long. A ``tlast`` beat must hold at
least one terminator. A ``tlast`` beat without one is a protocol error, and
all its bytes are discarded as padding. No record of a batch that such a
beat ends carries the batch-end flag, whether or not a record is open. The
kept bytes of a record that the beat leaves open still enter the value
stream, but no end offset counts them, and the lane's later value bytes then
no longer line up with their end offsets until a core reset.
From release 1.3 the lane records the error in bit 2 of its ``STATUS``
register (``LAST_ERROR``). The next batch starts with the next beat, with no
match, field or offset state carried over.

Delimiter matching
------------------

The delimiter is 1 to 4 bytes long. Matches are searched within each record's
string bytes, left to right, and may cross beat boundaries inside a record.
A match never covers a terminator. Overlapping matches resolve leftmost
first: a match is accepted at the lowest position not covered by an earlier
accepted match, and its bytes are skipped. With delimiter ``aa`` the string
``aaa`` therefore holds one match (bytes 0 and 1) followed by field text
``a``.

Fields are numbered from 1. Field 1 starts at the first string byte of a
record, and each accepted match ends one field and starts the next. The result
of a record is:

* NULL, with no bytes, when the record is NULL,
* the bytes of field ``n`` when the record has at least ``n`` fields, which
  may be none (an empty field),
* an empty string when the record has fewer than ``n`` fields.

Worked examples
---------------

Delimiter ``,`` (length 1), ``n = 2``. ``T`` marks a terminator byte and
``N`` a terminator with its NULL flag.

.. list-table::
   :header-rows: 1

   * - stream bytes
     - records
     - results
     - end offsets
   * - ``ab,cd T x,y T``
     - ``ab,cd``, ``x,y``
     - ``cd``, ``y``
     - 2, 3
   * - ``a,,b T N T``
     - ``a,,b``, NULL, empty
     - empty, NULL, empty
     - 0, 0, 0
   * - ``,z T``
     - ``,z``
     - ``z``
     - 1

In the first line, bytes 0 to 5 are ``a b , c d T`` with ``tuser[5]`` set,
and bytes 6 to 9 are ``x , y T`` with ``tuser[9]`` set. If the beat has
``tlast`` set, bytes 10 to 31 are padding. The lane's value bytes for this
batch are ``c d y`` and its end offsets are 2 and 3.

With delimiter ``||`` and ``n = 2``, the record ``a||b`` gives ``b``, the record
``a|||b`` gives ``|b`` (leftmost first), and the record ``|||`` gives ``|``.
With the self-overlapping delimiter ``aaaa`` and ``n = 2``, the record
``aaaaaab`` gives ``aab``.

Value and offset results
========================

Each lane turns its results into one continuous byte sequence, the
concatenation of the kept bytes of its records in order. An end offset counts
the value bytes of the batch up to and including the record's result, so it
restarts from 0 at the start of every batch. A NULL record's end offset equals
the previous record's (it adds no bytes). The last record of a batch carries
the batch-end flag, unless a ``tlast`` beat without a terminator ends the
batch (see "Beat layout"), and its end offset is the number of value bytes that the
batch produced.

The value bytes are cut into chunks of 64 bytes. A chunk is written once the
lane holds 64 bytes, or earlier as a partial chunk (see "Partial beats").
Chunks do not respect batch or record boundaries. The end offsets give those.

Top level: ``tok_array``
========================

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, synchronous to ``clk``, active low
   * - ``in<k>_tdata``, ``in<k>_tuser``, ``in<k>_tlast``, ``in<k>_tvalid``
     - in
     - 256, 64, 1, 1
     - west
     - input stream of lane ``k`` (k = 0 to ``LANES`` - 1)
   * - ``in<k>_tready``
     - out
     - 1
     - west
     - lane ``k`` accepts a beat
   * - ``val_tdata``
     - out
     - 512
     - east
     - one chunk, byte 0 in bits 7:0
   * - ``val_tkeep``
     - out
     - 64
     - east
     - valid bytes of the chunk, always contiguous from byte 0
   * - ``val_tid``
     - out
     - 3
     - east
     - lane that made the chunk
   * - ``val_tvalid``, ``val_tready``
     - out, in
     - 1, 1
     - east
     - value stream handshake
   * - ``off_tdata``
     - out
     - 256
     - east
     - up to eight 32-bit end offsets, offset ``i`` in bits ``32*i+31:32*i``
   * - ``off_tkeep``
     - out
     - 32
     - east
     - four bits per offset, all set for a valid offset, with the valid
       offsets contiguous from offset 0
   * - ``off_tuser``
     - out
     - 16
     - east
     - bit ``i`` set if offset ``i`` is for a NULL record, bit ``8+i`` set if
       offset ``i`` ends a batch
   * - ``off_tid``
     - out
     - 3
     - east
     - lane that made the offsets
   * - ``off_tvalid``, ``off_tready``
     - out, in
     - 1, 1
     - east
     - offset stream handshake
   * - ``ring_clk``
     - in
     - 1
     - east
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - east
     - ring reset, synchronous to ``ring_clk``, active low
   * - ``ring_in_valid``, ``ring_in_head``, ``ring_in_data``
     - in
     - 1, 1, 16
     - east
     - ring word into the array
   * - ``ring_out_valid``, ``ring_out_head``, ``ring_out_data``
     - out
     - 1, 1, 16
     - east
     - ring word out of the array
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - south
     - scan chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``

A stream is a port only where its lane exists: ``in<k>`` for k = 0 to
``LANES`` - 1. The build with six lanes has streams 0 to 5. A build with seven
lanes defines the macro ``TOK_STREAM6``, and one with eight defines
``TOK_STREAM7`` as well. ``LANES`` then defaults to the number of declared
streams, and elaboration stops with an error where the two differ.

Output streams
--------------

Each value beat is one chunk of one lane, with ``val_tid`` naming the lane and
``val_tkeep`` its valid bytes (64 for a full chunk). Each offset beat holds
one to eight end offsets of one lane, in order, with ``off_tid`` naming the
lane. The beats of one lane leave in order on each stream. Between lanes the
order is free. The merge serves lanes round-robin, and a checker must not
expect any order between lanes. Values and offsets of one lane are not
aligned with each other, so a receiver splits a lane's value bytes into
records by the end offsets alone.

There is no ``tlast`` on either output. Batch ends are the batch-end flags in
``off_tuser``. The flagged record's end offset gives the number of value bytes
of that batch.

Partial beats
-------------

A lane writes a partial chunk when its oldest held byte has waited 4 cycles
and the top allows it, or unconditionally once that byte has waited 256
cycles. The top allows partial chunks while fewer than two lanes have a chunk
waiting at the merge, so under load only full chunks leave and without
contention a result leaves within the latency limit. The offset merge sends a
partial offset beat (fewer than eight offsets) in a slot that no full offset
beat wants, and gives a lane whose oldest offset has waited 256 cycles a
normal round-robin turn.

The ``val_tready`` and ``off_tready`` inputs act on the output registers in
the same cycle: the beat on the pins changes on the clock edge that completes
its transfer, and stays while ``tready`` is low. No beat is lost or repeated
under any pattern of ``tready``.

Latency
-------

A record's latency runs from the cycle in which the input beat holding its
terminator transfers at ``in<k>`` to the later of the cycles in which its last
value byte transfers on ``val`` and its end offset transfers on ``off``. With
one lane active, outputs always ready and at most two record ends in any beat,
the latency is at most 24 cycles. More record ends in one beat share the
offsets FIFO's two offsets per cycle and add to the latency of the later
records.

Lane level: ``tok_lane``
========================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - south
     - core clock and a registered copy of the core reset
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     - south
     - ring clock and a registered copy of the ring reset
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - south
     - chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
   * - ``in_tdata``, ``in_tuser``, ``in_tlast``, ``in_tvalid``, ``in_tready``
     - in/out
     - 256, 64, 1, 1, 1
     - west
     - input stream, as at the top
   * - ``val_tdata``
     - out
     - 256
     - east
     - one 32-byte word of a chunk
   * - ``val_tbytes``
     - out
     - 6
     - east
     - valid bytes of the word (1 to 32), contiguous from byte 0
   * - ``val_tend``
     - out
     - 1
     - east
     - last word of its chunk
   * - ``val_tvalid``, ``val_tready``
     - out, in
     - 1, 1
     - east
     - word handshake
   * - ``val_flush_ok``
     - in
     - 1
     - east
     - the top allows a partial chunk
   * - ``off_tdata``
     - out
     - 64
     - east
     - two end offsets, offset 0 in bits 31:0
   * - ``off_tkeep``
     - out
     - 2
     - east
     - valid offsets (``01`` or ``11``)
   * - ``off_tuser``
     - out
     - 4
     - east
     - bits 1:0 NULL flags, bits 3:2 batch-end flags, one per offset
   * - ``off_tvalid``, ``off_tready``
     - out, in
     - 1, 1
     - east
     - entry handshake
   * - ``ring_in_valid``, ``ring_in_head``, ``ring_in_data``
     - in
     - 1, 1, 16
     - east
     - ring word from the previous node
   * - ``ring_out_valid``, ``ring_out_head``, ``ring_out_data``
     - out
     - 1, 1, 16
     - east
     - ring word to the next node

A chunk leaves the lane as one or two words. In a two-word chunk the first
word holds 32 bytes. The last word of every chunk has ``val_tend`` set.

Configuration ring
==================

Words and packets
-----------------

A ring word is ``valid``, ``head`` and 16 data bits, one word per
``ring_clk`` cycle with no back-pressure. A packet is a header word
(``head`` = 1) followed in the very next cycle by one data word (``head`` = 0).

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:12
     - hop
     - nodes still to pass before the target (0 addresses the next node)
   * - 11
     - write
     - 1 write, 0 read
   * - 10:9
     - status
     - 00 request, 01 done, 10 busy (write refused), 11 error (no such
       register, or a write to a read-only one)
   * - 8:4
     - reserved
     - forwarded unchanged
   * - 3:0
     - register
     - register address in the target node

The nodes stand in this order: the top's node (hop 0), then lane 0 (hop 1) to
lane ``LANES-1`` (hop ``LANES``), then ``ring_out``. Every node forwards each
word one ``ring_clk`` cycle later, so a word takes ``LANES+1`` cycles from
``ring_in`` to ``ring_out``. A node that receives a request header with a hop
above 0 forwards it with the hop decremented. A node that receives one with
hop 0 performs the access, forwards the header with its status, and replaces
the following data word with the register's value for a read or forwards the
written value for a write. Response headers (status not 00) and their data
words pass unchanged. A request that reaches ``ring_out`` with status 00
addressed no node.

A data word that does not directly follow a header is dropped: the node sends
nothing in that slot. A header that is not directly followed by a data word
performs no write. Its header is still forwarded, with the status that a
whole packet would get.

Lane registers
--------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0
     - ``DELIM_LO``
     - read/write
     - 7:0 delimiter byte 0, 15:8 delimiter byte 1
   * - 1
     - ``DELIM_HI``
     - read/write
     - 7:0 delimiter byte 2, 15:8 delimiter byte 3
   * - 2
     - ``DELIM_LEN``
     - read/write
     - 2:0 delimiter length, 1 to 4
   * - 3
     - ``PART``
     - read/write
     - 15:0 part number ``n``
   * - 4
     - ``ENABLE``
     - read/write
     - 0 lane enable
   * - 5
     - ``COMMIT``
     - read/write
     - 0 commit pending when read, and any write starts a commit
   * - 6
     - ``STATUS``
     - read
     - 0 active configuration enabled, 1 commit pending, 2 ``LAST_ERROR``
       (release 1.3, reads 0 in earlier releases)
   * - 8, 9
     - ``BEATS_LO``, ``BEATS_HI``
     - read
     - accepted input beats, bits 15:0 and 31:16
   * - 10, 11
     - ``RECORDS_LO``, ``RECORDS_HI``
     - read
     - end offsets written, bits 15:0 and 31:16
   * - 12
     - ``IN_LEVEL_MAX``
     - read
     - 7:0 most beats held in the input FIFO's RAMs
   * - 13
     - ``VAL_LEVEL_MAX``
     - read
     - 7:0 most words held in the value FIFO's RAMs, at most 118 because
       the packer stops taking beats above 112 words
   * - 14
     - ``OFF_LEVEL_MAX``
     - read
     - 6:0 most entries held in the offsets FIFO's RAM

Bits that a row does not list are not stored and read 0. Only the listed
bits count towards a valid set (``DELIM_LEN`` written with 0x000C holds a
valid length of 4, and ``ENABLE`` written with 0xFFFE holds 0).

Registers 0 to 4 are shadow registers on ``ring_clk``. All of them read 0
after a ring reset. A write to ``COMMIT`` copies the five shadow registers as
one set into the ``clk`` domain with a four-phase handshake. The commit stays
pending from that write until the lane has adopted the set and the handshake
has returned to idle. While a commit is pending, writes to registers 0 to 5
get status busy and are not performed. Reads are always performed. Addresses 7
and 15 answer with status error, as does a write to 6 or 8 to 14.

The lane adopts a committed set between batches: at once if no batch is in
progress, otherwise when the beat that ends the current batch has left the
delimiter matcher. A batch whose first beat arrives while the commit is
pending, or has not yet reached the matcher when ``COMMIT`` is written, may
run with either set. The set is valid when ``ENABLE`` is 1, ``DELIM_LEN`` is
1 to 4 and ``PART`` is not 0. An invalid set is adopted as a disabled
configuration. A disabled lane processes no beat: it keeps accepting input
while its input FIFO has room, so ``in_tready`` falls once the FIFO is full,
and it adopts a committed set at once. ``STATUS`` bit 0 reaches the ring side
through a two-flop synchronizer. A read shows it as it stood 2 to 3
``ring_clk`` cycles before the edge at which the lane's node sends the read
data word on.

The counters, the three high-water marks and ``LAST_ERROR`` live on
``clk`` and are cleared by the core reset. The ring side holds a copy of
them that is refreshed continuously through a second handshake. A read
returns the ``clk``-side value of some instant in the R = 9 ``ring_clk``
cycles before the ``ring_clk`` edge at which the lane's node sends the read
data word on. Each refresh takes six ``ring_clk`` cycles: the request
reaches ``clk`` through two synchronizer flops, the ``clk`` side takes its
snapshot one ``clk`` cycle later (within 3.6 ns of the request), the
acknowledge returns through two ``ring_clk`` synchronizer flops, and the copy
is loaded on the third ``ring_clk`` edge after the request. It then serves
reads for six edges, so the oldest value read is less than 3 + 6 = 9 cycles
old. The copy is not reset. After power-up it is undefined until the first
refresh, and a ring reset stops the refresh, so for R cycles after a ring
reset ends a read can return the value from before that reset. The refresh
keeps running through a core reset alone, so after one the copy shows the
cleared values within R cycles, and until then it can still show the old
ones.

``LAST_ERROR`` is set one ``clk`` cycle after the lane's input register
takes a ``tlast`` beat whose terminator mask ``tuser[31:0]`` is all zero. A
disabled lane, which still accepts beats, sets it too. It stays set until
the next core reset, and a ring reset leaves it. A ``tlast`` beat with any
terminator, and padding bytes after a terminator, leave it unchanged.

A read of ``BEATS_LO`` or ``RECORDS_LO`` also captures the matching high half,
even when no data word follows its header. A read of ``BEATS_HI`` or
``RECORDS_HI`` returns what the last read of its low half captured, or 0 if
there was none since the last ring reset.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0
     - ``ID``
     - read
     - 15:0 constant 0x5450
   * - 1
     - ``LANES``
     - read
     - 3:0 the ``LANES`` parameter
   * - 2
     - ``SCRATCH``
     - read/write
     - 15:0 free for software, 0 after a ring reset

Bits 15:4 of ``LANES`` read 0. Other addresses answer with status error, as
does a write to 0 or 1.

Resets
======

Both resets are synchronous and active low. ``rst_n`` must stay low for at
least 4 ``clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk``
cycles. At power-up both must be low together for at least those lengths,
and they may be released in any order. After that either may be asserted
alone, in any order and overlapping in any way.

Both resets are sampled on the rising edge of their clock. The core is in
reset from the first ``clk`` edge that samples ``rst_n`` low. From that edge
on, ``in<k>_tready``, ``val_tvalid`` and ``off_tvalid`` are low, and they stay
low until every stage behind them has left reset. ``in<k>_tready`` rises at
the fourth ``clk`` edge after the first edge that samples ``rst_n`` high, so
a beat can first transfer at the fifth. A beat that transferred at the edge
that first sampled ``rst_n`` low is in flight and is lost with the rest.
Likewise, from the first ``ring_clk`` edge that samples ``ring_rst_n`` low,
the ring drops every incoming word and ``ring_out_valid`` is low. Words
presented from the first ``ring_clk`` edge that samples ``ring_rst_n`` high
are accepted. The lane's ports follow the same rules with respect to the
lane's own ``rst_n`` and ``ring_rst_n`` inputs, which the top drives from
registered copies, except that the lane's ``in_tready`` rises at the edge
after the first one that samples its ``rst_n`` high.

A core reset alone empties the input stages, lane pipelines, FIFOs, end queues,
accumulators, merges and output slices, and clears the counters. Beats and
results in flight are lost. The lanes keep their active configuration, and
the ring runs on. A commit that is pending when the reset starts, or is
written during it, is adopted during the reset.

A ring reset alone clears the shadow registers, the top's ``SCRATCH`` and both
handshakes, and abandons a pending commit. Each lane then clears its active
configuration at its next batch boundary, or at once if no batch is in
progress, and is disabled until a new set is committed. A batch in progress
completes with the configuration that it started with.

After both resets the lanes are disabled and empty.
