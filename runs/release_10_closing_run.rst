Closing run release-10
======================

Release-10 built every level that ships from a clean checkout (an empty
HOME) into one build folder, and ran the sign-off of all six
configurations, their release bars and the project's own checks, scheduled
by memory with ``scripts/closing_run.py``. It started as ``make signoff
SIGNOFF_ARGS=--record`` at commit 63f99c0 for the five configurations
whose layouts were ready, then went on by hand in the same checkout and
build, brought forward by fast-forward pulls, as array B's second floorplan
was finished and the schedule had to change. Release 1.2's levels, ECO 1
and lane B were built once, at 63f99c0, and never again: no later commit
changed an input of theirs, so their stamps held. Array B was built at
634cbf5 and its GDS merged again at f64e618. The same build of array B
came out of a second build at the closing commit byte for byte (DEF, GDS
and netlist), so the layouts signed off are the closing commit's.

Schedule and memory
-------------------

Peaks are the resident memory of all of a run's processes, read every
2 s. The machine has 47 GiB and no swap.

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - threads
     - start
     - end
     - minutes
     - peak GiB
     - verdict
   * - tok_lane
     - record
     - 4
     - 07:33
     - 08:06
     - 32.7
     - 13.3
     - PASS, 28 passed
   * - tok_lane_b
     - record
     - 4
     - 07:33
     - 08:07
     - 33.9
     - 12.5
     - PASS, 28 passed
   * - tok_lane_eco1
     - record
     - 4
     - 07:33
     - 08:08
     - 34.4
     - 12.8
     - PASS, 29 passed
   * - tok_lane
     - release
     - 4
     - 08:06
     - 08:38
     - 32
     - 8.2 (from 08:26)
     - PASS, 29 passed
   * - tok_lane_b
     - release
     - 4
     - 08:07
     - 08:38
     - 31
     - 8.2 (from 08:26)
     - PASS, 29 passed
   * - tok_lane_eco1
     - release
     - 4
     - 08:08
     - 08:38
     - 30
     - 12.9 (from 08:26)
     - PASS, 30 passed
   * - tok_array_eco1
     - record
     - 7
     - 08:38
     - 08:46
     - 8.1
     - 29.3
     - stopped by the kernel
   * - tok_array
     - record
     - 7
     - 08:38
     - 09:42
     - 64.0
     - 28.5
     - PASS, 29 passed
   * - tok_array
     - release
     - 7
     - 09:42
     - 10:54
     - 71.7
     - 25.6
     - PASS, 30 passed
   * - tok_array_b
     - record (first)
     - 15
     - 10:54
     - 11:12
     - 18 (stopped)
     - 28.6
     - lvs failed, run stopped
   * - tok_array_eco1
     - release
     - 15
     - 11:12
     - 11:52
     - 40.4
     - 35.3
     - PASS, 31 passed
   * - tok_array_b
     - record
     - 15
     - 11:52
     - 12:30
     - 37.4
     - 30.6
     - FAIL, clocks
   * - tok_array_b
     - release
     -
     -
     -
     -
     -
     - not run

The plan gave a top 17 GiB, from the out-of-memory report of release-09,
and let two tops run side by side within 36 GiB. Both tops' recording runs
started at 08:38, and eight minutes in, while both timed their layouts,
they held 26 and 18 GiB, and the kernel stopped the array with ECO 1::

   Out of memory: Killed process 6714 (python3) total-vm:20431628kB, anon-rss:16602060kB

The sign-off process of a top alone holds about 16.6 GiB, and its tools
take the rest. The expected peaks are now 36 GiB for a top (35.3 GiB at 15
threads) and 14 GiB for a lane, the budget 40 GiB, so the three lanes go together and each top runs
alone on all 15 cores (``runs/signoff_memory.csv``). The lanes' release
bars were watched only from 08:26, after the first scheduler was stopped
to start the tops with more threads, so their peaks are lower bounds; their
recording runs, watched whole, took 12.5 to 13.3 GiB.

Run alone, a top's whole run takes about an hour, most of it the DRC deck
(4,295 s in ``tok_array``'s release bars at 7 threads). Six top runs in a
row did not fit in the session, so the array with ECO 1, whose recording
run was stopped, ran its release bars alone against the figures that
``runs/signoff.csv`` holds since release-09. The release bars judge every
check and compare the figures within 2% of the record, so they are a whole
sign-off run; no recording run of that configuration was repeated.
Array B's release bars were not run: its recording run failed (below), the
release bars let nothing stand open, and no time was left for a fix and a
second pair of runs.

Array B's first recording run found the three mirrored lanes of row 0
away from their places in the GDS::

   fail gds/cells: 6 cells differ between the GDS and the database: g_lane[0].u_lane (tok_lane) is not at its place in the GDS, ...

The DEF reader of the GDS merge puts an instance at its DEF location
whatever its orientation, so each FS lane hung 106.65 um below row 0. The
merge now moves a turned block instance onto its DEF place (commit
f64e618); the released array's GDS, whose lanes are all unturned, came out
byte for byte as before. The run was stopped and started again on the new
GDS. Every other check it had judged (timing at every corner, electrical,
power, bench, coverage, mutants) had passed.

Verdicts
--------

Recording runs::

   SIGNOFF PASS tok_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tok_lane_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tok_lane_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tok_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL tok_array_b (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The recording run of ``tok_array_eco1`` was stopped by the kernel (above).

Release bars::

   SIGNOFF PASS tok_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tok_lane_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tok_lane_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tok_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tok_array_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Array B failed one item of the clocks check::

   fail port_skew/func/SS/clk: 0.06381 ns (at most 0.0588), g_stream[2].u_in_stage.in_tready$_SDFF_PP0_/CLK at 0.5715, mean 0.5077; 8 of 4767 port registers over

Array B ships the released top's tree from its new clock port under the
middle column, and the input stages of streams 1, 2, 4 and 5 now stand in
the west area, about 300 um west of that port. The worst register is stream
2's ready register there; which the other seven are was not traced. The item
is listed in ``signoff/pending``. Everything else of B passed: setup
+55.5 ps at SS and hold +4.4 ps at FF in the functional mode, DRC and LVS
clean, 1.481% of static drop, 246.8 mW, the latency of 24 cycles and one
beat per lane per cycle, on a die of 182,822 um\ :sup:`2` against the goal
of 184,000.

Own checks
----------

``make eco-checks`` on release 1.4's levels, beside B's recording run,
passed every check but the listed ``check-eco-inputs`` in 14 minutes, with
the same figures as release-09: scan shift through the lane's nine chains
and the array's nine with 0 mismatches, the four-state runs, flat timing
(+135.1 ps at SS, +9.5 ps at FF), the IR sum, the summary, the keep-out,
the Vt mix and the hand-off read-back.

``make b-checks`` on B's levels ran after B's recording run. Scan shift
passed through array B's nine chains (12,510 to 12,517 flops on ``clk``,
1,297 on ``ring_clk``) with 0 mismatches. Flat timing read setup +55.5 ps at
SS and hold +4.3 ps at FF across both levels, +129.4 and +25.4 ps across a
lane boundary, and the IR sum 1.730% (lane B 0.248%, array B 1.481%)
against 3%. The four-state runs passed on both B levels' RTL and routed
gates, the keep-out holds no cell and no M1 to M5 shape, the Vt mix has 0
SLVT, every lane pin of both rows lies on an array track, and the hand-off
views read back with the stream inputs +13.3 ps and the result inputs
+32.9 ps of hold at FF against the earliest register near the mean. The
floorplan check and the summary failed at first, because they read lane
B's placed abstract, which only ``make place-lane-b`` writes and a clean
build does not::

   check-floorplan-b: build/tok_lane_b/tok_lane.lef is missing

They now read lane B's hand-off abstract (commit 3fc95c4), and ``make
check-floorplan-b check-summary-b`` in the same checkout and build at
4b9e96d passed: lane B at 52.99%, channels of 11.814 to 11.988 um, the band
53.216 um, the keep-out at (0.35 W, 0.5 H) and 4.096 um west of C0-1, and
the west area 69.888 um wide, holding 8,320 top cells::

   ok    array: west area 69.888 um, wider than a channel, holds top logic: 8320 top cells (taps, fill and decap aside)

The read-back also shows where array B's clock misses the window: 18
registers of the input stages that are not port data registers (stream
ready and similar) are clocked 560.2 to 571.5 ps at SS, against a mean of
507.7 ps.

Figures
-------

Release 1.2's lane and top and ECO 1's lane wrote the same figures to
``runs/signoff.csv`` as release-09; only lane B's and array B's rows are
new.
