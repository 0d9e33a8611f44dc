ECO 3: the value merge's grant in the next cycle
================================================

ECO 2 let a lane's ready stay high on its staged chunk only while no other
lane was busy. Beside any other active lane the old cause was still there:
a lane that kept a long field fell below one beat per cycle although the
value stream had room. This record gives the bench run that shows it, the
change, the ECO that puts it on both routed arrays and the sign-off runs.

Cause
-----

In ECO 2's merge the next state of ``open_q`` is NOT ``complete_q``'s next
state, OR the beat register will advance AND no other lane is busy, a lane
being busy when it holds a chunk or takes a word. When another lane is busy
in the cycle in which a lane takes the last word of a chunk, ``open_q``
falls, and it rises only at the edge that grants the chunk. A two-word chunk
then holds the port for three cycles. A lane at the design point takes a
word and offers a chunk every few cycles, so beside it a lane that keeps 32
bytes per cycle passes 16.

The bench
---------

The array bench's new run ``kept_pair`` holds two lanes to one beat per
cycle, every other lane idle and both outputs always ready. Lane B runs at
the design point (31 string bytes and a terminator per beat, 8 bytes kept).
Lane A starts 1,000 cycles later with four records of 65,535 bytes whose
16,384-byte first field is kept, 8,192 beats. The pair runs with A on lane
0 and B on lane 3, and again swapped after a core reset, and the scoreboard
checks every byte and offset. Sign-off's bench takes twelve runs at most,
and the shipping arrays' lists are full, so ``kept_pair`` runs in ``make
check-bench-extra`` (simulator), which ``make eco-checks`` and CI call.

.. list-table:: kept_pair (simulator and Verilator runs of the bench)
   :header-rows: 1

   * - merge
     - lane A
     - A's IN_LEVEL_MAX / VAL_LEVEL_MAX
     - lane B
     - verdict
   * - release 1.2
     - 8,192 beats in 9,195 cycles, 0.891 beats per cycle
     - 128 / 116
     - 1.000
     - fails
   * - ECO 2
     - 8,192 beats in 9,195 cycles, 0.891 beats per cycle
     - 128 / 116
     - 1.000
     - fails
   * - ECO 3
     - 8,192 beats in 8,192 cycles, 1.000
     - 3 / 2
     - 1.000
     - passes

The run reads the same on release 1.2's merge and on ECO 2's, since B is
always busy and ECO 2's look-ahead never applies. Every other array run
passes on ECO 3's RTL, in Verilator with sign-off's arguments and in
sign-off's own bench run below.

The change
----------

The patch ``eco/merge_grant/rtl.patch`` goes on top of ECO 2's. The merge
makes the round-robin choice of the next cycle one cycle early, on the next
state of ``complete_q``, of ``after_last_q`` and of ``beat_valid``, and on
the output slice's ready of the next cycle, which ``tok_out_slice`` now gives
as the next state of its spare entry (``in_ready_next``). ``open_q`` takes NOT
``complete_q``'s next state, OR the lane's grant in the next cycle, and stays
a register. A scratch copy of the merge with an immediate assertion (never
open on a staged chunk without a grant) ran ten of the array runs in
Verilator without a failure, with the ready open on a staged chunk 31 to
7,161 times a run. The assertion is not in the RTL.

The ECO
-------

``flow/eco/top/merge_grant.tcl`` runs on the arrays with ECO 2. A Python
enumeration of every state of two to four lanes (two to five for the
order) checked the blocking terms and the order drawn again from the
registers against the RTL's next states before the stage was written (a
scratch script, not kept); equivalence at sign-off proves the layouts. Trials in the working build, each rerun of the
stage on both arrays (flow's extracted timing at SS; the released array's
worst path before ECO 3 was +129.2 ps there, array B's +35.7 ps):

.. list-table:: ECO 3 trials
   :header-rows: 1

   * - trial
     - change
     - worst new path, released / B
   * - 1
     - the RTL's pick drawn as NOR trees on ``complete_q``'s next state
     - -317.6 ps (released), a NOR4xp25 at 587 ps of slew, 4 slew violators
   * - 2
     - other lanes' chunks without this cycle's grant, weighted by the order in AO222s; the stall from
       the slice's ``skid_valid`` next state
     - -80.2 ps (released), through ``val_tready`` and ``skid_valid``'s loaded next-state gate
   * - 3
     - the stall from ``val_tready`` behind its hold buffer
     - -100.7 / -110.4 ps, through ``after_last_q``'s next state (an INVx1 with seven loads)
   * - 4
     - that next state buffered, in a four-gate form
     - -5.4 / -72.7 ps, ``after_last_q``'s next state arriving at 1,340 / 1,459 ps
   * - 5
     - the order drawn again from registers
     - -5.3 / +25.8 ps, ``val_tready``'s hold buffer loaded by a far gate
   * - 6
     - ``beat_valid``'s next state from registers and the stall buffered
     - +43.1 ps (released), 2 slew violators in B
   * - 7
     - an OAI31 in place of ECO 2's NAND2
     - +92.0 / +70.1 ps, ECO 2's ``take_n`` (NAND2x1) at 137 ps; 1 slew violator in B
   * - 8
     - a take and ``take_n`` of ECO 3's own on the lane pin copies
     - +60.3 / +79.6 ps, 9 and 19 slew violators on the loaded pin copies and registers
   * - 9
     - no take of its own, the staged terms beside ECO 2's take
     - +86.0 / +67.2 ps, 19 slew violators in B at the slice's registers
   * - 10
     - a NAND2x2 in place of ECO 2's ``take_n``, the register terms of the stall beside their flops
     - +100.2 / +80.3 ps, no violator

Trial 10 is the stage as committed. It adds 115 cells, takes out 46 of ECO
2's (its NAND2 in front of each ``open_q``, its ``take_n`` gates, the busy
signals, idle groups and advance term, and the inverters that only those
read), moves or resizes none of the released cells, routes 171 nets again
with no router violation and adds no hold cell. The released array's worst
path is now ECO 3's (+100.2 ps in the flow, from lane 1's ``val_tvalid``
through ECO 2's take, the staged term and its buffer, lane 5's AO222 and
OAI31); array B's worst stays its released path (+35.8 ps).

ECO 2's stage was moved onto the shared procedures of
``flow/eco/top/array_eco.tcl`` in the same change. Rerun on both arrays, it
wrote byte-identical databases, DEFs, netlists and SPEFs (md5 compared
before and after).

Array B's port registers
------------------------

On array B, ECO 3 as first committed read a port-register window of
64.036 ps at SS (sign-off ``--only clocks``), against 64.0 ps with ECO 2 and
63.8 ps before it. The eight registers past the window share one clock
leaf, ``clknet_leaf_48_clk``, whose arrival did not move. The mean moved:
ECO 2's rerouting took 0.545 fF of coupling off a level-4 trunk
(``clknet_4_1_0_clk``) in the flow's extraction, and ECO 3 adds the six
ready flops, which ``val_tready`` now reaches, to the 4,767 port registers.
Two trials on the leaf, judged first by the flow's extraction:

.. list-table::
   :header-rows: 1

   * - trial
     - leaf buffer's output
     - stream 2's ready register
   * - ECO 2
     - 596.43 ps
     - 599.45 ps
   * - leaf under the double-spacing rule, routed again
     - 595.81 ps
     - 599.96 ps, a longer route to it
   * - leaf under the rule with its wires kept, its four coupled signal nets routed again
     - 596.04 ps
     - 598.91 ps

The second is in the stage for array B (``ECO_SPACED_CLOCK_NETS``), and
sign-off read 63.565 ps (``--only clocks``, then the recording run). The
figures of the flow's extraction are the flow's own; sign-off's arrivals
are about 28 ps lower.

Sign-off
--------

The closing run release-12 judged both arrays (run record *Closing run
release-12*). The array that ships passes its release bars (31 passed);
its recording run failed only the project's own goals of functional setup
within 2 ps of release 1.2's, which ECO 3 misses by design and which now
follow its figures. Array B reads OPEN on its listed port-register window
(63.6 ps). Equivalence proved all 11,957 registers' next states of the
layout equal to the patched netlist, and the routed netlist equals the
patched RTL.
