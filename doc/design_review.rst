============================================
SPLIT_PART tokenizer array: design review
============================================

The architecture plan (*SPLIT_PART tokenizer array: architecture plan*) was
reviewed before design work by reviewers who had only the requirements and
the plan. Each case below was worked through the plan step by step, and the
plan was fixed before the RTL was written. The
specification (*SPLIT_PART tokenizer array: specification*) and the interface
specification (*SPLIT_PART tokenizer array: interfaces*) carry the fixes.

Bench runs are named as ``bench +test=NAME``. ``tb_array`` is the top-level
testbench and ``tb_lane`` the lane testbench; ``tb_array_checked`` and
``tb_lane_checked`` run them with the register-read checker beside them.

First review of the plan
========================

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With ``val_tready`` and ``off_tready`` registered in front of a
       one-beat output stage, a sink that drops ready for one cycle loses the
       beat held there. Holding the merge back a cycle per beat instead
       halves each stream, to 0.5 beats per lane per cycle.
     - serious
     - A two-entry register slice on each output stream (refined by R2-1).
     - ``tb_array +test=stalls`` with every beat checked, and
       ``lane_beats_per_cycle`` in ``tb_array +test=workload``
   * - DR-2
     - A lane flushed a partial chunk whenever its value FIFO was empty,
       which is most cycles at full load because the merge drains four times
       faster than a lane fills. Partial beats of about 40 bytes took both
       streams to about 1.6 times their capacity, and the inputs stalled.
     - serious
     - Partial chunks and partial offset beats are the merge's decision
       (rule refined by R2-5).
     - ``tb_array +test=workload`` (beat rate 1.0 and the FIFO high-water
       marks) and ``tb_array +test=latency``
   * - DR-3
     - Delimiter ``||``: a beat ends record A at byte 5 and has ``|`` at
       byte 31, then the source pauses 200 cycles. Waiting for lookahead
       held A's result for about 220 cycles. Carrying the three undecided
       bytes into the next step put up to 35 bytes into a 32-byte packer
       step.
     - serious
     - Lookahead from the beat one stage behind. After an input gap the
       matcher decides up to the last terminator at once and the rest in a
       second pass in the gap's slot. A step never exceeds 32 bytes.
     - ``tb_lane +test=delims`` (delimiters of one to four bytes, self-overlapping
       ones too, split at every offset before a 40-cycle input gap, latency
       at most the lane's 20 cycles asserted) and ``tb_array +test=latency``
       (the same records, at most 24 cycles asserted)
   * - DR-4
     - A configuration took four 16-bit ring writes 20 ns apart, each with
       its own handshake adopted at batch ends. Writes overran a pending
       handshake, and batches ran with the new delimiter and the old ``n``.
     - serious
     - Shadow registers on the ring side, one ``COMMIT`` write, one
       four-phase handshake for the whole set, adoption at a batch boundary,
       status busy while a commit is pending.
     - ``tb_lane +test=commit`` (back-to-back writes, a commit in mid-batch,
       every batch checked against one whole configuration)
   * - DR-5
     - A ring reset alone cleared the request toggle, and the core took the
       reset value as a new write. A core reset alone lost the
       configuration or left it unknown. A header dropped in the last reset
       cycle turned the next data word into a header and misframed every
       later packet.
     - serious
     - The ``clk``-side configuration belongs to the ring reset, brought
       into ``clk`` through a synchronizer. A head bit on every ring word,
       and data words without a header are dropped.
     - ``tb_lane`` runs ``reset_core``, ``reset_ring``, ``reset_both``,
       ``reset_handshake`` and ``reset_random``, and ``tb_array +test=resets`` (each reset alone in mid-traffic and
       mid-packet, both together, at the minimum length, from a random start
       state, in each cycle of the handshake, and an access right after each
       reset)
   * - DR-6
     - Four NULL records and one 156-byte record, repeated (32 bytes on
       average), put five record ends in one beat in 28 of 32 alignments.
       At four ends per cycle the lane ran at 0.85 beats per cycle.
     - serious
     - The part selector writes a beat's whole end mask into an end queue of
       eight beat entries, serialized at two offsets per cycle.
     - ``tb_lane +test=null_runs`` (four NULL records and one 156-byte
       record, repeated at all 32 alignments, at least 0.98 beats per cycle
       asserted) and ``tb_array +test=workload`` (records of 1 to 63 bytes
       with runs of NULL and empty records)
   * - DR-7
     - A beat of sixteen 2-byte records: the offsets FIFO takes two offsets
       per cycle, so the sixteenth offset left after 26 cycles (34 for 32
       empty records).
     - serious as worded
     - No hardware change. The two-offset entry is fixed by the
       requirements, so record ends in one beat share it. The latency limit
       applies with at most two ends per beat, and the burst latency is
       reported beside it.
     - ``tb_array +test=latency`` (``uncontended_latency_cycles`` and
       ``burst_latency_cycles``)
   * - DR-8
     - The results ``b``, NULL, ``d`` gave offset entries {1, 1} and
       {2, unused}. The 64-bit entry had no room for the NULL, batch-end or
       valid flags, and value words had no byte count, so ``off_tuser`` and
       ``val_tkeep`` could not be formed.
     - serious
     - A 128 x 7 side-band beside the value RAMs (byte count, chunk end) and
       a 64 x 6 side-band beside the offsets RAM (NULL, batch end and valid
       for each half).
     - ``tb_lane +test=delims`` (NULL records, batch ends and partial
       chunks)
   * - DR-9
     - The IR split assumed a die average of 2.5 W/mm\ :sup:`2`, but the
       lanes draw 3.2 to 4.5 W/mm\ :sup:`2`, which on M8 and M9 with bumps
       50 um apart gives 2.6 to 3.6% at the top. The lane's own run fed its
       whole M6 pin and hid 1.3% of drop between M7 straps 40 um apart.
     - serious
     - Grid sized for 4.5 W/mm\ :sup:`2`, bumps at most 35 um apart per rail
       with pad-wide feeds, M7 straps over the lanes at most 20 um apart,
       and the lane's sign-off fed only at those M7 landing points.
     - Sign-off IR drop at both levels with those sources, and the two
       figures added rail by rail against 3% in the "Targets" table of
       *SPLIT_PART tokenizer array*
   * - DR-10
     - Reading the end-of-record mask as marking the last string byte, the
       stream ``ab,cx,y`` with marks at bytes 3 and 6 gives ``c`` and ``y``
       for part 2, which the terminator reading drops. At 32-byte records a
       beat carries 31 string bytes.
     - serious (reading of the requirement)
     - No change. An encoding with one end mask needs a byte position for an
       empty or NULL record, and terminators keep the input side-band to
       33 bits per entry (a second per-byte mask costs 4,096 flip-flops).
       The beat rate is unchanged, and the interface specification states
       the encoding with worked examples.
     - ``tb_lane +test=delims`` (the worked examples, empty, NULL and
       one-byte records, records ending at byte 31)
   * - DR-11
     - A lane of 290 x 54 um at 53% left no room for about five hold buffers
       on each RAM input (about 3,600) and 8 to 24% cell growth to routing.
     - minor
     - First estimate 306 x 57 um, derived again from the first synthesis
       with those allowances. The lane is built at 326.5 x 57.0 um
       (route-05).
     - Lane utilization from the first placement, in the floorplan check
   * - DR-12
     - The top's merge staging is 4,224 flip-flops, not 3,600, and the
       output slices add about 900 cells.
     - minor
     - Top budget corrected to about 15,000 cells. The fix did not hold.
       The first synthesis gave 20,433 cells at six lanes, and the built top
       synthesizes to 26,221 (signoff-top-04), mostly because of the input
       stages' spare entries (F-1). That is still under the top's ceiling of
       28,000 cells in the sign-off limits.
     - Cell count of ``tok_array`` at synthesis, in sign-off's size check
   * - DR-13
     - The keep-out needs a 48 um band across the top, wider than the
       12 um channel limit.
     - noted
     - The band is the top's logic region (keep-out and merges), forced by
       a 40 um keep-out among identical lanes. Every channel between
       partitions stays at 12 um.
     - The floorplan check measures the channels and reports the band
       separately

Second review of the plan
=========================

The plan, as fixed after the first review, was reviewed again against the
interface specification. The cases below were worked by reading the plan and
the requirements. Each fix is covered by the test named in its row, and each
is part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - With ``val_tready`` and ``off_tready`` registered before use, the
       output register acts on the previous cycle's ready. A sink that
       toggles ready then receives a beat twice, or the slice overwrites one
       it has not yet delivered.
     - serious
     - The pin's ready acts on the output register directly. Only the ready
       from the slice back to the merge is a register.
     - ``tb_array +test=stalls`` (random ready on both streams)
   * - R2-2
     - A batch whose length is not a multiple of 32 bytes has no legal
       last beat, because the plan required the batch to end on a
       terminator in the last byte.
     - serious
     - Bytes of a ``tlast`` beat after its last terminator are padding.
       They are discarded, and the next batch starts clean.
     - ``tb_lane +test=delims`` and ``tb_array +test=delims`` (padding
       full of delimiter bytes after the last terminator, and a ``tlast``
       beat with no terminator, each followed at once by the next batch)
   * - R2-3
     - After a ring reset in mid-batch, the lane never adopted a new
       configuration, so it ran on with the old one or stayed disabled.
     - serious
     - The clear is held as a pending zero set and adopted at the next
       batch boundary, or at once when idle. A disabled lane processes no
       beat and adopts a committed set at once.
     - ``tb_lane`` runs ``reset_core``, ``reset_ring``, ``reset_both``,
       ``reset_handshake`` and ``reset_random``, and ``tb_array +test=resets``
   * - R2-4
     - ``val_tlast`` cannot mark a batch end, because one value beat
       holds bytes of several batches on a continuous value stream.
     - serious
     - ``val_tlast`` and ``off_tlast`` are removed. Batch ends are the
       batch-end flags in ``off_tuser``.
     - Every batch end is checked in every run of both benches, and the
       ``delims`` runs of both send batches of 1, 3 and 40 NULL records
   * - R2-5
     - The rule "flush only while no full chunk waits" still let each lane
       flush whenever the merge had just drained, so partial beats formed
       under load and overloaded the value stream.
     - serious
     - ``val_flush_ok`` is high only while fewer than two lanes have a chunk
       waiting.
     - ``tb_array +test=workload`` (beat rate and high-water marks, and no
       partial value beat asserted while the value stream is held at half
       capacity for 800 cycles)
   * - R2-6
     - Busy lanes could hold back another lane's last value bytes or offsets
       without limit, because partial chunks and partial offset beats waited
       for idle slots.
     - serious
     - A partial chunk goes unconditionally once its oldest byte has waited
       256 cycles, and a partial offset beat whose oldest offset has waited
       256 cycles takes a normal round-robin turn.
     - ``tb_array +test=starvation`` and ``tb_array +test=spill`` (a
       leftover offset behind full offset beats of the other lanes, at most
       256 + 24 + 5 cycles asserted)

Review of the layout
====================

The committed reports, run records, scripts and layout picture of
release-03 were reviewed, without runs. Each case was then shown with a run
before it was fixed; the run records named in the last column give the
before-and-after figures. The closing run is release-04.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - The top carried 14,359 hold buffers, 27% of its placed cells, most
       on the stream inputs: the input stages' port registers sat behind
       clock gates clocked 55 to 60 ps after the mean arrival that their
       zero hold budget counts from, and hold repair had plain buffers only.
     - high
     - The port registers' gates take the clock 35 ps ahead of the mean,
       inside sign-off's port-register window; the stream port buffers
       become the kit's HB delay cells where setup allows, and hold repair
       may use the HB cells. The routed hold margin is 5 ps, since sign-off
       read the top's hold as the flow did.
     - Run record *Top hold buffers: port registers ahead of the mean,
       delay cells for hold* (14,359 to 1,996 hold buffers in trial
       top-hold-01). In release-04, with both modes timed, the top carried
       7,319: the placer-router's hold repair padded ends that already met
       the margin. Stopping the repair at the margin gave 2,443 (trial
       top-slew-06, run record *Top slew in the channel between rows 0 and
       1, and hold repair to its margin*), and the closing run release-05
       carries 2,443 with setup +164.5 ps at SS, so the aim of 4,000 with
       +60 ps is met. 2,392 of them sit on the stream inputs, about one a
       bit.
   * - R3-2
     - The top's tree is the stock builder on a flat sink list, with 505.9 ps
       of insertion at the top's registers, so the unshared part of the
       insertion costs paths that part near the root about 50 ps of OCV.
     - high
     - Not fixed. A trunk of our own up the middle channel with taps per
       group (trial top-trunk-01) reached the far gated groups, 640 um from
       the port, at 728 ps after balancing against 548 ps for the stock tree.
       The insertion is set by the distance to those gates, not by the
       lanes, so the 400 ps aim is not met with this floorplan.
     - Same run record, section on the trunk trial
   * - R3-3
     - ``scan_en`` was held by case analysis in both modes, so no mode
       timed its tree: the flow read 126 ps of slew where sign-off read
       328 ps, and with the test enable held at 1 no clock passed a clock
       gate in shift.
     - medium
     - In ``shift`` it is a data input on ``clk`` with the scan ports'
       budget, bounded into ``ring_clk``; every flow stage times both modes.
     - Run record *scan_en timed in shift mode at every stage*
       (worst slew 338.8 to 158.2 ps at the top) and release-04
   * - R3-4
     - Each lane brings all its outputs out in the lowest 22 um of its east
       edge, so 614 nets climb the middle channel beside row 1, and the top
       routes with no global-routing reserve.
     - medium
     - Not fixed. Spreading the east pins over the whole edge (values,
       offsets and ring in the merges' order, M6 over the RAMs) routed the
       lane cleanly (setup +168.9 ps in the flow), but the top still
       overflowed at global route with a reserve of 10% (232) and 12% (342),
       at the junction of the middle channel and the channel between rows 0
       and 1. Since finding F-8 the channel between rows 0 and 1 routes
       with 20% of M2, M4 and M6 held back from x 180 um to the east lanes;
       the rest of the top still has no reserve.
     - Trial runs lane-pins-02 and top-grt-reserve-01
   * - R3-5
     - CI took 29 to 31 minutes against an aim of 20.
     - low
     - The sign-off runs in CI take 12 jobs.
     - Run ci-10 (18 minutes)
   * - R3-6
     - The top's VDD and VSS bumps stood 4.5 um apart, closer than any bump
       map.
     - low
     - One checkerboard of bump sites 30.72 um apart, VDD and VSS
       alternating, midway between the rails' straps.
     - Run record *Bumps on one checkerboard* and release-04

Review of release 1.0
=====================

The committed run records, reports, scripts, integration notes and layout
pictures of release 1.0 (release-05) were reviewed, without runs. Each case
was then measured before it was changed; the run records named in the last
column give the before-and-after figures. The closing run is release-06
(commit 8fd272d).

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - The stream inputs' hold at FF moved with the register that each run
       took as nearest the mean arrival (F-9), and the hand-off views read
       back with their own SDC missed it by 2.0 ps. The review suspected
       branches of a different make-up scaling apart from SS to FF.
     - high
     - The spread was small (registers at the mean at SS stand within
       8.2 ps of it at FF). The hand-off was at fault: its SDC named a
       register chosen with no parasitics and no port drivers, and its SPEF
       came from the placer-router's extraction with vias at 0 ohm. The
       top's hand-off SPEF now comes from the open extractor with the kit's
       via resistances, there is one SDC per mode and corner with the
       budgets' drivers, and the views read back equal to sign-off within
       0.8 ps at every corner. Still open: against the earliest register
       near the mean the stream inputs keep +4.4 ps at FF in release-06,
       under the aim of +5 ps, because no stream-input margin was added.
     - Run records *Hand-off views that read back as sign-off reads them*
       (handoff-04) and *Closing run release-06*; ``make check-handoff``
       fails on it
   * - R4-2
     - The top's clock insertion, 454.6 ps at SS in release-05 against an
       aim of 400 ps, with 83.1 ps of skew among the top's registers.
     - high
     - Not fixed (second attempt). Twenty-one trials found that the lanes'
       clock pins, reached about 200 ps before the registers, set the
       insertion, not the far gates. A branch of our own to the pins with
       the clock pin at x 264 um met 400 ps when routed (393.4 ps) but
       needed 4,292 hold cells against the limit of 4,000, and was not
       kept. Release-06, on the new power mesh, reads 477.8 ps.
     - Run record *Top clock tree: arrivals by branch, and tree trials*
       (top-tree-00 to top-tree-21)
   * - R4-3
     - The top's drop rested on bumps on a 30.72 um checkerboard, and a
       61.44 um one gave 3.68% and 3.81% on the mesh of release-05.
     - medium
     - M8 and M9 straps of 2 um, the kit's widest, in a pair every
       6.144 um. Bumps on a 61.44 um checkerboard now give 1.84% on VDD
       and 2.07% on VSS at the top and 2.37% for both levels.
     - Run record *Power mesh for bumps 61.44 um apart* (top-pdn-01 to
       top-pdn-05) and release-06
   * - R4-4
     - The section "Faults found later" held two tables in which F-1 and
       F-2 each named two faults.
     - low
     - One table; the layout faults are F-8 and F-9.
     - This document

Review of release 1.1
=====================

The committed run records, reports, scripts, the pending list, the kit's
DRC rules and the RAMs' LEF of release 1.1 (release-06) were read, without
runs. Each case was then measured before it was changed. The closing run is
release-07.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R5-1
     - The array's M4.W.3 markers, listed as a fault of the sign-off
       command, are the lane's own landings on the RAMs' 96 nm supply bars,
       whose M4 is cut to the bar and so stands at an even multiple of the
       minimum width wherever the bar is not drawn.
     - high
     - The lane redraws each landing after routing as M4 72 nm tall with
       one cut of the strap's width, inside the bar, and leaves out the 19
       at the bars' ends. The array's DRC reports no M4.W.3 marker; the
       pending row and ``make check-drc-rams`` are removed.
     - Run record *Landings on the RAMs' supply bars* (lane-land-01 to 03,
       top-land-02) and release-07
   * - R5-2
     - The lane's hand-off views rested on the placer-router's extraction
       with vias at 0 ohm, and the array's sign-off, flow and flat timing
       read the lane through them.
     - medium
     - The lane's SPEF comes from the open extractor with the kit's via
       resistances, and the Liberty views and one SDC per mode and corner
       are written on it. Boundary arcs moved by 3 ps at most, the lane's
       clock insertion by about +2 ps. ``make check-handoff`` reads the
       lane's views back too.
     - Run record *Lane hand-off views from the open extractor*
       (lane-views-01, flat-10, flat-11) and release-07
   * - R5-3
     - The stream inputs kept +4.4 ps of hold at FF against the earliest
       register within 5 ps of the mean, under the aim of +5 ps, so
       ``make signoff`` ended with its checks failing.
     - medium
     - The routed hold repair gives the stream and result inputs the 5 ps
       window as extra hold against the SDC's register. The check also
       holds the result inputs to the margin, and takes the register
       nearest the mean where none lies within the window.
     - Run record *Hold of the top's inputs against any register near the
       mean* (top-land-03) and release-07; ``make check-handoff``
   * - R5-4
     - The denser M8 mesh of release 1.1 came with 31.5 ps less setup at SS
       and 23 ps more clock insertion, and no run separated the cause.
     - low
     - Read from the reports: no strap, via stack or detour took the time.
       The grid moved the placer's first routing estimate, and the tree
       builder then chose two more buffer levels to the lanes' clock pins;
       the setup went to a worst path that repair left with smaller cells.
       The mesh is kept.
     - Run record *Where the top's setup and clock insertion went with the
       new mesh* (top-mesh-01, top-mesh-02)

Review of release 1.2
=====================

The findings on release 1.2 (release-07) are answered below. A case
answered by a calculation, without a run, says so in its row.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R6-1
     - Flat timing reads +3.9 ps of hold at FF on a path inside the top,
       where the top's own sign-off with the lanes' views reads +9.5 ps,
       and the cell that reads differently was not traced.
     - low
     - Traced; the lane's views are not changed. The two figures belong to
       different paths. The flat worst path (``rst_n`` to stream 4's
       ``in_tready``) passes no lane pin and reads +11.5 ps at sign-off.
       The flat check counts the port budgets from a lane register 10.8 ps
       earlier than sign-off's top register, because the lanes' registers
       enter the mean clock arrival when they are linked as netlists, and
       it reads the placer-router's SPEF of the top. The lane's ``clk``
       pin capacitance and clock-tree arcs match its netlist within
       0.9 ps. The flat check's reference register stays a listed
       weakness.
     - Run record *Flat hold at FF against the top's sign-off*
       (release-07's build)
   * - R6-2
     - The top keeps eight lane places for six lanes, and its north-east
       quarter, about a quarter of the die, holds only the merges. The
       specification showed why eight lanes take two columns, but not why
       six lanes do not take a smaller outline.
     - low
     - Counted without a run. Three columns by two rows of a lane reshaped
       to 174.5 x 106.7 um fit at 92% of the usable tracks on the worst
       cut, beside the keep-out, and would save 60,121 um\ :sup:`2` (27%).
       Three rows by two columns put the keep-out on a lane. The smaller
       outline is listed as a later area job, because it needs a new lane
       floorplan and sign-off and a layout trial of the top.
     - The track count for six lanes in *SPLIT_PART tokenizer array:
       specification*, section "Routing supply"

Review of the plan for ECO 1
============================

The plan for ECO 1 (``LAST_ERROR``) was reviewed before any of it was
built, against the requirements and the plan alone. Each row names the
bench case or run that covers it. The lane's bench run is ``last_error``
and the array's are ``last_error_fill`` and ``last_error_resets``. Beyond
them, the ring agent checks bit 2 of every ``STATUS`` read of every run
against the ``clk``-side bit and the refresh bound.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ECO-1
     - A ``tlast`` beat without a terminator that arrives as the lane's
       ready falls would be stored without setting the bit, if the set
       term sat on the input handshake.
     - not a fault as built
     - The set term reads the registered beat (``skid_valid``,
       ``skid_last``, ``skid_user[31:0]``), so the input pins keep their
       loads.
     - Array run ``last_error_fill``: lane 3 disabled and full, the bad beat
       sent as its last accepted beat, as the beat the pins take while
       ready falls, and as the first beat refused; only lane 3's bit sets.
       ``make check-eco-inputs``: no input net gained a cell (its equal
       capacitances are a listed miss).
   * - ECO-2
     - Software reads the ``ring_clk`` copy, so after a core reset alone a
       read can return the old 1, and after power-up the copy is
       undefined.
     - serious
     - The bit has the counters' timing: a read returns the ``clk``-side
       value of at most R = 9 ``ring_clk`` cycles before (interface
       specification, "Lane registers").
     - Lane run ``last_error`` and array run ``last_error_resets``: core
       reset alone in mid-traffic (0 within R, never 1 after), both resets
       at their minimum length from a random start, each reset swept over
       a refresh period in ``clk`` steps with a read in the first
       ``ring_clk`` cycle after it. Oldest read 8.76 cycles (lane) and 8.56
       (array).
   * - ECO-3
     - The routed lane is filled, so no site is free, and refilling would
       count far beyond 60 cells.
     - serious
     - Fillers come out only under a new cell, the rest of each gap is
       filled again, and the goal counts cells apart from fillers.
     - Lane frozen check in release-08: 29 cells added, 0 moved, resized
       or removed (the check counts no filler; 46 taken out, 47 placed).
   * - ECO-4
     - A gated leaf would keep the sticky flop from its clear during a
       core reset, and new loads slow existing paths.
     - minor
     - Each new flop takes its neighbour's leaf, checked free of clock
       gates up to its clock pin. Long wires get a buffer at the driver.
     - Equivalence with the patched netlist and the lane's slack goals in
       release-08 (within 2 ps of release-07 at every mode and corner).
   * - ECO-5
     - Without a beat that has a single terminator in one byte, a mutant
       that drops one bit of the all-zero test survives.
     - minor
     - The benches send a ``tlast`` beat with one terminator in each byte
       position 0 to 31, and records spread over several beats.
     - Lane run ``last_error`` and array run ``last_error_resets``; a
       copy of the RTL that ignores ``tuser[31]`` fails all three runs.
   * - ECO-6
     - A bench that checks a latency of exactly 24 cycles fails a correct
       design.
     - minor
     - At most 24 cycles and equal to release 1.2's figure.
     - Array run ``latency`` and the array's goals in release-08: 24
       cycles, as in release-07.

Review of release 1.3
=====================

The findings on release 1.3 (release-08) are answered below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R7-1
     - The array around the ECO lane was judged by a frozen check whose
       start was its own final layout, which the check cannot compare, and
       the refusal was listed as a fault of the command.
     - high
     - The frozen check starts from release 1.2's routed netlist of the
       array and keeps its ports, netlist, clock tree and logic. It passes
       and gives its figures, and the pending row is gone.
       ``make check-eco-array`` now also compares the array's database and
       DEF with release 1.2's byte for byte, beside the GDS cell by cell.
     - ``signoff run signoff/tok_array_eco1.toml`` in release-09 and a
       ``--only frozen`` run on release-08's build (4 of 4 items);
       ``make check-eco-array``
   * - R7-2
     - ECO 1's views give 267 of the lane's 357 input pins another
       capacitance than release 1.2's, up to 0.87 fF, and more port nets
       changed in the second attempt than the lane has inputs.
     - medium
     - The extractor is deterministic and local: two extractions of release
       1.2's lane match, and a wire added in the east half moves two nets
       and no port net. A third attempt kept every existing wire, placed
       the set term east of the input nets' corridor and closed the
       corridor to the ECO's global routing. It came out worse (315 pins,
       up to 2.97 fF, 38 slew misses at SS), because 24 of the 32 mask
       nets lie wholly inside the corridor. The released method stays, the
       row stays in ``signoff/pending``, and the array's stream inputs lose
       0.06 ps of setup and 0.17 ps of hold with ECO 1's views.
     - Run record *ECO 1: the lane's input capacitances* (eco-02a to
       eco-02e); ``make check-extract-locality``; ``make check-eco-inputs``
   * - R7-3
     - Flat setup at SS fell from +123.8 to +117.1 ps with the ECO lane while
       both levels' sign-off slacks held, and the flat check read the
       placer-router's SPEF of the top and counted the port budgets from a
       lane register.
     - low
     - Traced: the path is the same in both runs, and only the budget's
       reference register moved. ECO 1's twelve registers moved the mean
       arrival of all registers by 0.015 ps, and the nearest one went from
       lane 4 to lane 2, with 5.5 ps less reconvergence credit. The check
       now reads the top's hand-off SPEF and counts the budgets from the
       register that sign-off names for each mode and corner. It reads
       +135.1 ps at SS and +9.5 ps at FF with either lane, as the array's
       sign-off does.
     - Run record *Flat timing against the array's sign-off* (flat-13 to
       flat-19); ``make check-flat-timing`` in release-09

Review of the plan for derivative B
===================================

The plan for derivative B (three columns by two rows of a squarer lane) was
reviewed before any of it was built. B stopped at its routing trial (run
record *Derivative B: lane B and the array's trials*), so the rows name the
trial runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DB-1
     - A mirrored lane's M4 and M6 pins cannot both land on the array's
       tracks, and with the released origin rule the M6 pins of row 0 sit
       6 nm off.
     - serious
     - Lane B's edge signal pins are all on M6, and row 0's origin
       (11.974 um) is derived from the M6 tracks and a pin of the lane's
       abstract.
     - ``make check-lane-tracks-b``: 0 of 720 pin shapes off track on each
       lane of top-b-04; 697 off on each mirrored lane with the released
       origin rule (11.904 um). Detailed routing of the array did not
       finish (DB-3), so the pins' routing is not judged.
   * - DB-2
     - The smaller die has 25 bumps a rail for the same power, and the
       array's drop was estimated at 2.8 to 3.0%.
     - serious
     - The mesh was already at the kit's widest straps and closest pitch,
       so it could be neither widened nor brought closer. The trial on
       release 1.3's mesh read 1.440% on VDD and 1.455% on VSS with the six
       lanes at 36.91 mW each, within the 2.25% share, so the mesh stays.
     - IR trial ir-b-03 (sign-off's levels, power and ir checks on the
       routed trial top-b-04); the whole sign-off of ``tok_array_b`` was
       not run (B stopped)
   * - DB-3
     - The worst cut and the junctions near the keep-out were counted at
       about 97% of their tracks.
     - minor
     - Trials top-b-01 to top-b-04. The band grew by the 5.376 um that the
       die goal allows, and lane B's results face the band. Global routing
       then left 47 single-track overflows, and detailed routing left 9,919
       violations, 8,623 of them in channel C0-1 beside the lanes, where
       the keep-out makes the results change layers. The channels may be at
       most 12 um wide, and the die goal's allowance went to the band, so
       B stopped.
     - Run record *Derivative B: lane B and the array's trials*
   * - DB-4
     - A trunk through a channel gives branches of 93 and 280 um and an
       insertion of about 510 ps.
     - minor (an aim)
     - Not built: the trial used the stock tree from the south edge's
       middle. Insertion 503.2 ps at SS against the 400 ps aim, with 2,164
       hold cells by global route (at most 4,000).
     - Top-b-04's clock-tree and global-route stages
   * - DB-5
     - Stream 2 to lane 2 runs about 470 um.
     - minor
     - The array's west pins put streams 2 and 5 nearest the outer
       channels. Their slack was not judged, since the array was not
       routed clean.
     - Not covered (B stopped)
   * - DB-6
     - The plan's M7 pitch was misquoted.
     - minor
     - B's grid uses release 1.3's M7 straps, 9.6 um apart per net.
     - IR trial ir-b-03

Review of release 1.4
=====================

The findings on release 1.4 (release-09) are answered below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R8-1
     - The array with ECO 1's release bars were still running when release
       1.4 landed, and its recording run had been stopped by the kernel's
       out-of-memory handler beside another top and a CI run.
     - medium
     - ``make signoff`` runs each configuration's recording run and then
       its release bars with ``scripts/closing_run.py``, side by side
       within a memory budget, and writes every run's times and measured
       peak. Release-10 measured the peaks: lanes 12.5 to 13.3 GiB, a top
       28.5 GiB alone, and 29.3 GiB when two tops ran together, which the
       kernel stopped again. Tops now run alone and lanes together, within
       40 GiB.
     - Run record *Closing run release-10*
   * - R8-2
     - B's IR trial read less drop on fewer bumps than release 1.3, with
       the lanes counted from ECO 1's lane run.
     - medium
     - Traced: sign-off puts each lane's current in at its M6 straps' ends
       and middles, so release 1.3's long lanes load one column of VSS bumps
       to 31.9 mA where lane B's split loads 22.9 mA, and with the power
       spread over the lanes the busiest bumps of both grids carry about
       20 mA. The low figure is therefore not margin. The first trial also
       took the lanes' power from ECO 1's GDS and a bump list of the 48 um
       band's die. With lane B's own recorded run the first floorplan read
       1.436% and 1.451%.
     - Run record *Derivative B: the IR trial checked against release
       1.3's grid* (ir-feed-01, ir-b-04 to ir-b-06); array B's sign-off on
       the second floorplan in release-10, 1.481% (IR sum 1.730%)
   * - R8-3
     - The README ran to 594 lines with every release's history.
     - medium
     - The README holds the design, one picture, the targets table, the
       status with the current release's verdict lines, what stays open and
       how to build and test. The releases' histories, with their verdict
       lines, bars and findings, are in *SPLIT_PART tokenizer array:
       release history*, and the list of known weaknesses no longer carries
       the flat check's reference register (fixed in release 1.4).
     - The README and the release history
   * - R8-4
     - CI took 1,904 s and 1,854 s beside a closing run, over the aim of 20
       minutes.
     - low
     - CI's eight sign-off runs go in two chains side by side, the tops'
       function runs on 8 cores and the lanes' function runs and the early
       runs on 4, each with an empty HOME of its own: the only file that
       two runs in one checkout shared was HOME's synthesis command
       history. On a nearly free machine this CI passed in 992 s, under the
       aim of 20 minutes, and beside a closing run in 2,207 s at a load of
       27. B's CI steps (lane B through
       placement, early sign-off of both B levels) stay, since they are the
       only checks of B between closing runs.
     - Run record *CI sign-off runs side by side* (ci-side-01 to
       ci-side-05, ci-flows-01, ci-chains-01, ci-chains-02); the README's
       "What CI leaves out"
   * - R8-5
     - The first attempt at B built the stock tree, not the planned trunk.
     - medium
     - B's own clock stage (``flow/b/top/cts.tcl``) builds an M7 rise over
       lane 1 from the port and M6 and M7 arms along the band, with a tap
       for each column, small buffers at the lane pins and taps for the
       port registers' gates. Routed and read with the open extractor, it
       reaches the top's registers at a mean of 377.5 ps at SS (aim 400),
       the stream port registers within -43.1 to +40.4 ps (window 58.8)
       with 1,962 hold cells at the tree and global-route stages (at most
       4,000), but lanes 2 and 5 arrive 19 ps after their aim, and detailed
       routing does not close in the stage's one router call (1,586
       violations, 38 after a second, longer call), so the routed hold
       stage never ran. B ships the released top's tree from the new port
       position; ``B_CLOCK_STAGE`` selects the trunk.
     - Run record *Derivative B: a clock trunk of our own*
       (top-b-tree-01 to top-b-tree-24); the clocks check of
       ``tok_array_b``'s sign-off in release-10

Review of derivative B's second floorplan
=========================================

The plan for B's second floorplan (the lane grid moved east of the
keep-out) was reviewed before it was built. The rows name the trials and
checks that cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DB2-1
     - With streams 2 and 5 nearest the outer channels, the band's share of
       the far lanes' inputs would all come down C0-1, about 576 nets where
       it meets the band against 374 in C1-2.
     - serious
     - The west pin order splits the band's share, 101 bits of each far
       lane. The channels still came out unequal (713 against 505 nets in
       top-b-06) because the placer put the far streams' input stages
       inside C0-1; an inclusive region holds them in the west area, and
       the two channels then carry 603 and 606 nets where they meet the
       band, with detailed routing clean. Lane 2's and lane 5's stream
       inputs are timed by array B's sign-off, whose slack items all
       passed (setup +55.5 ps at SS, hold +4.4 ps at FF at the array's
       worst).
     - Run record *Derivative B: the second floorplan, with the lane grid
       east of the keep-out* (top-b-06 to top-b-10); the sign-off of
       ``tok_array_b``
   * - DB2-2
     - From the middle of the south edge lane 5's clock pin is 387 um away,
       about 424 ps against the 400 ps aim.
     - serious (for the aim)
     - ``clk`` enters at x 343.836 um under the middle column. B's own
       trunk from there met 377.5 ps routed but does not route clean
       (R8-5), so B ships the released tree from that port: 507.7 ps at
       SS, and 8 port registers up to 63.8 ps from the mean against
       58.8 ps, listed in ``signoff/pending``.
     - The clocks check of ``tok_array_b``'s sign-off in release-10; run
       record *Derivative B: a clock trunk of our own*
   * - DB2-3
     - The cut through the keep-out counted only the stream bits.
     - minor
     - Every net counted from the router's guides: 1,384 nets cross the cut
       at the keep-out (592 in the band, 400 in the south and 392 in the
       north channel) on 4,802 raw tracks, and the outer channels run at 53
       to 54%.
     - ``scripts/channel_use.py`` on top-b-10's global routing
   * - DB2-4
     - The released floorplan check held the west gap to 12 um as a strip
       without saying why a 70 um west gap is not a channel.
     - minor
     - A gap that only carries wires and whose width is free is a channel;
       one that holds top logic and whose width the floorplan forces is a
       region. B's floorplan check reports the west area apart from the
       channels, with its width (69.888 um) and that reason, and fails a
       west gap that holds no top logic or is wider than the keep-out
       forces.
     - ``make check-floorplan-b`` (checks-b-03), failing on the emptied
       and the widened copies (checks-b-04)

Faults found later
==================

Faults that the project finds after the reviews are added here with the same
columns.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F-1
     - The lane's input skid took every cycle of ``in_tvalid`` as a beat,
       whatever ``in_tready`` was. A source that held its beat while ready
       was low wrote it again each cycle: after a core reset the next batch
       gained records, and a disabled lane, or one whose configuration a
       ring reset had cleared, overran its input FIFO (``IN_LEVEL_MAX`` 255
       after 198 beats) and lost records.
     - serious
     - The skid takes a beat only on a handshake. The top's input stage holds
       its beat while the lane is not ready and has a spare entry for the
       beat taken as the lane's ready falls.
     - ``tb_lane +test=commit``, ``+test=reset_core``, ``+test=reset_ring``
       and ``+test=stalls``
   * - F-2
     - The top's ring node stayed in reset for two ``ring_clk`` edges after
       ``ring_rst_n`` rose, and the lanes for two more, so a ring word sent
       in the first cycle after the reset was dropped.
     - serious
     - The top's node takes the reset pin directly and each lane one
       registered copy, which has risen by the time the word reaches it.
     - ``tb_array +test=ring`` and ``+test=resets``
   * - F-3
     - The input FIFO's ``head_select`` drove about 248 loads through one
       inverter, at the start of the lane's longest path (the matcher's
       lookahead).
     - minor
     - One copy per RAM and one for the three lookahead bytes, each driving
       at most 65 loads. The lookahead also takes its own copy of the
       matcher's ``skid_valid``.
     - Loads per copy, counted once by a query of the lane's synthesized
       netlist that is not kept as a script (run record *RTL faults found by
       the benches*, section "F-3 and F-4")
   * - F-4
     - The parse half's stall enable ``go`` was a gate driving about 4,300
       register enables.
     - minor
     - ``go`` is registered from the next state of the registers that decide
       it, so the pipeline advances in the same cycles, with one copy per
       stage (at most 714 registers each).
     - Every lane bench run and the equivalence check of the lane netlist.
       The registers behind each copy were counted once by a query of the
       synthesized netlist that is not kept as a script.
   * - F-5
     - In four-state simulation, a lane whose core reset ended before its
       ring reset's zero set was presented kept its configuration unknown
       for good: the register that blocked a second adoption fed back its
       own unknown state, so no control output of the lane became known.
     - moderate
     - The register was redundant, because ``cfg_pending`` falls at the edge
       that takes ``cfg_adopt``, and was removed. The interface document now
       states that both resets are low together at power-up.
     - ``check-fourstate-lane`` in three reset orders on the RTL
   * - F-6
     - The ring node's head bit had no reset, and a ring of seven nodes
       holds its power-up state longer than the four-cycle minimum ring
       reset, so ``ring_out_head`` was unknown after the reset.
     - minor
     - The head bit is reset with the valid bit.
     - ``check-fourstate-top``
   * - F-7
     - The top declared the streams of all eight lanes at six lanes and tied
       the two without a lane off, so the array had 323 dead pins at its
       west edge each, against the interface's rule that lane stream k
       exists for k below ``LANES``. Sign-off's structure check reported
       two constant outputs and 644 unread inputs.
     - minor
     - Streams 6 and 7 are ports only in a build that defines
       ``TOK_STREAM6`` and ``TOK_STREAM7``. ``LANES`` follows the declared
       streams, and elaboration stops where the two differ.
     - Sign-off's structure check of the array and the array bench
   * - F-8
     - Release-04's top failed sign-off's electrical check on 24 pins over
       the 0.32 ns slew limit at SS, on repeaters of lanes 4 and 5's inputs
       in the channel between rows 0 and 1. Later repairs rerouted nets in
       that channel, which global routing counted full where detailed
       routing could not fill it, and untouched nets went round through the
       bottom channel, 130 um longer.
     - high
     - Global routing holds back a fifth of M2, M4 and M6 in that channel,
       keeps 30% of the slew limit in hand and repairs slew again after its
       own reroute; the routed stage sizes drivers up in place before it
       buffers.
     - Run record *Top slew in the channel between rows 0 and 1, and hold
       repair to its margin* (trials top-slew-02 to top-slew-06) and
       release-05
   * - F-9
     - The stream inputs' hold at FF depends on the register that a run
       takes as nearest the mean clock arrival: ``in5_tuser[27]`` into
       ``g_stream[5]``'s ``held_beat[283]`` reads +15.4 ps at sign-off,
       +6.2 ps flat, -2.0 ps on the hand-off views with the hand-off SDC
       and -16.1 ps with an FF session's choice.
     - medium
     - The cause was the hand-off views, not the spread (R4-1): they now
       read back as sign-off reads them. Against the earliest register
       near the mean the stream inputs keep +4.4 ps in release-06, 0.6 ps
       under the aim of +5 ps.
     - Runs handoff-02, handoff-03, handoff-04 and release-06
       (``make check-handoff``)
   * - F-10
     - No bench checked that the bits a register's row does not list read
       0: the high-water marks were compared in bits 7:0 only, so a lane
       whose ``IN_LEVEL_MAX`` read returned 1 in bits 15:8 passed every run
       of both benches.
     - minor
     - No change to the design. The register-read checker
       (``tok_tb_read_bits``) runs beside both benches in
       ``tb_array_checked`` and ``tb_lane_checked``, which every
       configuration's bench now takes, and fails any read answered with
       status done that sets a bit outside its row, in a lane register or a
       top register.
     - ``tb_array +test=workload``, ``ring``, ``pressure`` and
       ``kept_bytes`` and ``tb_lane +test=commit`` fail on that fault, and
       ``tb_array +test=ring`` on ``LANES`` with bit 8 set (run record
       *Register reads: the bits that a row does not list*, bench-regs-01
       and bench-regs-02)
