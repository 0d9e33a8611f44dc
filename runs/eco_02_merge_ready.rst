ECO 2: the value merge's ready
==============================

One lane that kept more than about 21 value bytes a cycle backed up inside
the array. Its uncontended latency then went over 24 cycles, and a long run
of kept bytes stalled its input, although its port and the value stream
could carry 32 bytes a cycle. This record gives the cause, the bench run
that shows it, the change and the ECO that puts it on the routed arrays.

Cause
-----

In release 1.2's ``tok_val_merge`` a lane's ready (``open_q``) falls at the
edge that takes a chunk's last word and rises again only at the edge that
grants the staged chunk to the beat register. The port is therefore closed
in the grant cycle of every chunk, and a two-word chunk takes three cycles:
one lane passes at most 64 bytes in three cycles, 21.3 bytes a cycle. Any
backlog of kept bytes grows, and the last partial chunk waits behind it.

The bench
---------

The array bench's new run ``kept_bytes`` holds lane 0 alone, outputs always
ready, to two limits: one beat a cycle through records of 65,536 bytes whose
first 16,384-byte field is kept, and 24 cycles of latency with every string
byte kept in records of 96 to 2,048 bytes (13 lengths, three records a
batch, each batch alone and then all back to back). On release 1.2's merge
it fails::

   ERROR: lane 0 refused beats in 231 cycles of the kept run, 0.973 beats per cycle;
   latency 144 cycles in the kept run, above the limit of 24;
   latency 378 cycles with every byte kept, above the limit of 24

.. list-table:: kept_bytes, release 1.2's merge against ECO 2's (simulator and Verilator runs of the bench)
   :header-rows: 1

   * - figure
     - release 1.2
     - ECO 2
   * - kept run, beats per cycle
     - 0.973 (in0_tready low in 231 of 8,423 cycles)
     - 1.000
   * - IN_LEVEL_MAX / VAL_LEVEL_MAX after the kept run
     - 128 / 114
     - 3 / 1
   * - latency, records of 96 / 128 / 256 / 512 / 1,024 / 2,048 bytes
     - 25 / 26 / 32 / 44 / 68 / 116 cycles
     - 23 or 24 at every length
   * - latency, every length back to back
     - 378 cycles
     - 24 cycles

Every other array run passes on both merges. The lane count is one: kept
runs on several lanes at once are not in the bench.

The change
----------

The ready stays a register. It now also stays high on a staged chunk when
that chunk is sure to be granted in the next cycle: no other lane is busy
(holds a chunk or takes a word this cycle), and the beat register will
advance, because it will be empty, or because it is empty now and the output
slice's spare entry is free. The first word of the next chunk then loads at
the edge that grants the staged one.

A first trial took the round-robin order of the next cycle into the
condition, and the tops were laid out again from it (the whole flow, in the
working build, commit c0e5c01 with the trial in the RTL). The released top
then missed setup by 34.5 ps at SS in the flow's timing, on a port path from
``val_tready`` that hold repair had lengthened by three delay cells, and its
pins-to-ready paths through the ten gates of the trial kept only 63.8 ps.
Array B came out at +14.7 ps against release-10's +55.5 ps. A fresh layout's
figures move with its placement, so the change went in as an ECO on the
routed arrays, which keeps every other path as it was, and the condition
that shipped leaves the round-robin order out: that costs nothing with one
lane busy and takes four gates on the pin paths.

The ECO
-------

``flow/eco/top/merge_ready.tcl`` runs on the routed, filled database. For
each lane it draws the new next state of ``open_q``, ``second_q`` and
``complete_q`` on the nets that carry their inputs, takes out the old cones
of ``open_q`` and ``second_q``, places the new cells on fillers and routes
the touched nets again. Three trials on release 1.2's array, in a scratch
build, set the cells:

.. list-table:: ECO trials on release 1.2's array (flow's extracted timing at SS)
   :header-rows: 1

   * - trial
     - change
     - worst new path
     - array's worst setup
   * - eco2-a
     - weak cells, a buffer beside each far driver
     - -0.5 ps (``open_q[4]``)
     - -0.5 ps
   * - eco2-b
     - x1/x2 cells, no far-driver buffers, the advance term from the beat register's next state
     - +98.9 ps (``open_q[0]``, through ``beat_valid``'s next state)
     - +98.9 ps
   * - eco2-c
     - the advance term from registers only (an AO32), each busy signal behind a ``BUFx6f``
     - +142.0 ps (``open_q[4]``)
     - +129.2 ps, the released path

Trial eco2-c is the stage as committed. In the build of commit caa6e75 it
added 86 cells, took out 25 and moved or resized none, routed 128 nets again
with no router violation, added no hold cell, and left no slew,
capacitance or fanout violator. Worst hold at FF went from +7.40 to
+7.63 ps. Sign-off ``--only design,bench,equiv,rtl,frozen`` on that layout
passed every item: the routed netlist equals both the patched RTL and its
synthesized netlist, and the frozen check from release 1.2's layout holds
ports, pins, pin order, outline and clock tree.
