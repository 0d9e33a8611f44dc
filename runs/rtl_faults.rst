RTL faults found by the benches
===============================

We reproduced each finding with the lane and top benches, built by the
simulator from commit 2a093a7 with ``LANES`` = 6 and the cases regenerated
with text-free NULL records. Each fault was then fixed at its cause, and both
benches and lint were run again after each fix. The rows F-1 to F-4 in
*SPLIT_PART tokenizer array: design review*, section "Faults found later",
refer to the sections below.

F-1: the lane took beats without a handshake
--------------------------------------------

Failing runs, before the fix::

   tb_lane +test=commit      ERROR: IN_LEVEL_MAX 255 after 198 beats were taken
   tb_lane +test=reset_core  ERROR: lane 0 batch 12 configuration 0: expected 2 offsets, got 1
   tb_lane +test=reset_ring  ERROR: lane 0 batch 32 configuration 2: expected 4 offsets, got 2
   tb_lane +test=stalls      ERROR: lane 0 batch 65 configuration 1: expected 28 offsets, got 22

All four have one cause. ``tok_in_skid`` set its valid bit from ``in_tvalid``
alone, because the top only ever presented beats that had already passed its
pin. The lane bench is an AXI4-Stream source and holds a beat while
``in_tready`` is low, so every cycle of low ready wrote one more copy into the
input FIFO. After a core reset, ready stays low for two cycles and the first
beat of the next batch was written two or three times. A lane that stops
taking beats (disabled, or behind a ring reset that clears its configuration,
or behind stalled outputs) filled its FIFO, kept writing, wrapped the level
count to 255 and overwrote rows, so whole records went missing.

We also checked the two causes that the reset findings suggested. A core
reset clears every valid bit, pointer, level, offset and fill count of the
lane, and a ring reset's zero set is adopted only while ``batch_open`` is low.
With the skid fix alone, every lane run passes.

The skid now takes a beat only when ``in_tvalid`` and ``in_tready`` are both
high. This exposed the same assumption in the top. The pin ready is a
registered copy of the lane's ready, so the beat taken at the pin in the cycle
the lane's ready falls reaches the lane when it no longer accepts it.
``tok_in_stage`` now holds its beat while the lane's ready is low and has a
spare entry for that one late beat, both behind clock gates. Its pin ready is
the lane's ready and an empty spare entry. The input FIFO keeps its limit of
123, which with the two late beats and the three prefetch entries holds at
most 128 beats (the commit run now reads ``disabled lane took 128 beats,
IN_LEVEL_MAX 128``).

The spare entry is the costly part. Each input stage grows from 326 to 1,298
cells (645 flip-flops), and the top from 20,433 to 26,240 cells and from 3,800
to 4,675 um2 of cell area. The specification said then that the top needs no
skid. Its "Input stage" section now describes the spare entry.

A scratch harness drove one input stage with an AXI4-Stream source at 80%
and a random lane ready at 60%. It passed 104,522 beats in order with none
lost or repeated, and used the spare entry in 54,316 cycles. With the spare
entry removed it failed at once. The harness was not kept, so these figures
cannot be rerun from the repository.

F-2: a ring word was dropped after the ring reset
-------------------------------------------------

Failing runs, before the fix::

   tb_array +test=ring    ERROR: ring word of request 229 (sent 0002): expected a header at ring_out, got valid 0 head 1
   tb_array +test=resets  ERROR: ring word of request 157 (sent 0002): expected a header at ring_out, got valid 0 head 1

``tok_reset_stage`` gave the top node ``ring_rst_n`` ANDed with a copy two
registers behind the pin, and each lane a copy two registers behind. The top
node therefore stayed in reset for two ``ring_clk`` edges after the pin rose,
and dropped a word sent in the first cycle. The top node now takes the pin
itself and each lane one registered copy. A word presented at the first edge
that samples the pin high reaches lane 0 one edge later, when the copy has
risen. Every node still drops words while its own reset is low, and
``ring_out_valid`` stays masked by one register until the lanes' copies act.
With the old reset stage and every other fix in place, both runs still fail,
and with the new one they pass.

Throughput with six lanes
-------------------------

This is not a fault. The top's workload now gives 1.000 beats per cycle on
every lane, and no FIFO comes near full:

.. list-table::
   :header-rows: 1

   * - high-water mark
     - capacity
     - lanes 0 to 5
   * - ``IN_LEVEL_MAX``
     - 128 beats
     - 4
   * - ``VAL_LEVEL_MAX``
     - 128 words
     - 1
   * - ``OFF_LEVEL_MAX``
     - 64 entries
     - 7 to 10

A scratch harness fed one lane a beat in every cycle with both outputs always
ready. It took 1.000 beats per cycle with one and with two record ends per
beat. With three or four ends it took 0.509, because the serializer gives
each end-queue entry its own cycles at two offsets per cycle, as specified.
Nothing was changed. This harness was not kept either, and its figures
cannot be rerun from the repository.

F-3 and F-4: fan-out of the input FIFO head select and the parse stall enable
-----------------------------------------------------------------------------

``head_select`` in ``tok_in_fifo`` drove about 248 loads through one
inverter. It now has one copy per RAM (64 data bits each), and bytes 0 to 2
take a copy of their own because they feed the matcher's lookahead, which was
the lane's longest path. For the same path, ``tok_match_entry`` gives the
lookahead its own copy of ``skid_valid``, which otherwise steers the 256-bit
load.

The stall enable ``go`` of ``tok_lane_parse`` was a gate that drove about
4,300 register enables. It is now a register, loaded with the next state of
the kept register, the end request and the end-queue level (the D inputs of
those registers, and the packer's ``kept_ready``). The pipeline therefore
advances in exactly the same cycles as before. Each stage has its own copy.

After synthesis of the lane (four threads, SS):

.. list-table::
   :header-rows: 1

   * - item
     - first synthesis
     - now
   * - cells
     - 42,230
     - 42,136
   * - estimated slack before layout
     - +8 ps
     - +1 ps
   * - latest path
     - ``head_select[0]`` to ``s6_pair_func``
     - ``kept_mask[2]`` to ``s9_count[5]`` (packer)
   * - head select loads per copy
     - about 248
     - 25 to 65
   * - registers behind one ``go`` copy
     - about 4,300
     - 312 to 714

The register counts behind ``go`` were traced through the netlist, up to six
cells deep. The new ``go`` input path (end-queue level to ``go[0]``) is the
second path in the estimate, at +3.9 ps. The equivalence check proved the
lane netlist equivalent to the RTL. The lane and the top were not placed
again, so the placed slack after these changes is not known.

The load and register counts in the table were taken once by querying the
synthesized netlist by hand. No kept script repeats them.

Bench results
-------------

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``tb_lane +test=delims``
     - pass
     - pass
   * - ``tb_lane +test=commit``
     - fail
     - pass
   * - ``tb_lane +test=stalls +seed=2``
     - fail
     - pass
   * - ``tb_lane +test=reset_core +seed=3``
     - fail
     - pass
   * - ``tb_lane +test=reset_ring +seed=4``
     - fail
     - pass
   * - ``tb_lane +test=reset_both +seed=5``
     - pass
     - pass
   * - ``tb_lane +test=reset_handshake``
     - pass
     - pass
   * - ``tb_lane +test=reset_random +seed=6``
     - pass
     - pass
   * - ``tb_array +test=workload``
     - pass
     - pass
   * - ``tb_array +test=latency``
     - pass
     - pass
   * - ``tb_array +test=stalls +seed=7``
     - pass
     - pass
   * - ``tb_array +test=ring``
     - fail
     - pass
   * - ``tb_array +test=resets +seed=8``
     - fail
     - pass
   * - ``tb_array +test=starvation``
     - pass
     - pass

The top's figures after the fixes are ``lane_beats_per_cycle`` 1.000,
``uncontended_latency_cycles`` 24 (the limit is 24),
``burst_latency_cycles`` 38 and ``starved_latency_cycles`` 277.

Lint of ``tok_array`` reports the same eight RTL warnings as before the
fixes and no new one: the unused ``scan_in`` of the lane, ``scan_en`` of the
parse half and ``in_batch``, an empty ``acc_req`` pin in ``tok_top_regs``, and
four on the input pins of streams 6 and 7, which ``LANES`` = 6 leaves unread.
A scratch copy of the top that printed each cycle of a full spare entry
showed that the benches reach it, in 1,310 cycles of ``+test=resets`` and
1,315 of ``+test=starvation`` and in none of the other runs. That copy was
not kept, so these counts cannot be rerun from the repository.
