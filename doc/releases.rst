=============================================
SPLIT_PART tokenizer array: release history
=============================================

``tok_array``, six ``tok_lane`` partitions evaluating SPLIT_PART on six
string streams, has shipped nine releases. Each stands on the layouts of one
closing run, built from a clean checkout of one commit, and is judged by the
whole sign-off runs of its levels and by the release bars, ``signoff run
--release`` on the same layouts. The current figures and what stays open
are in *SPLIT_PART tokenizer array*. The releases are kept here as they
landed, newest first.

.. list-table:: Releases
   :header-rows: 1

   * - release
     - closing run, commit
     - sign-off at landing
   * - 1.7.1
     - release-13, see the README
     - the array with ECO 3 around the lane with ECO 1, and lane B, signed
       off by their release bars; array B not signed off (clocks: port
       registers' window)
   * - 1.7
     - release-12, a09df9e
     - the array with ECO 3 around the lane with ECO 1 signed off; the lanes'
       release-11 bars stand; array B not signed off (clocks: port
       registers' window)
   * - 1.6
     - release-11, 0b0c9cd
     - the lane with ECO 1, the array with ECO 2 around it and lane B signed
       off; array B not signed off (clocks: port registers' window)
   * - 1.5
     - release-10, fcf8eb0
     - release 1.4's four configurations and lane B signed off with their
       release bars; array B not signed off (clocks: port registers'
       window)
   * - 1.4
     - release-09, 6659fca
     - all four configurations signed off, the array's release bars with
       ECO 1 unfinished
   * - 1.3
     - release-08, d569835
     - release 1.2's lane and top and ECO 1's lane signed off, the array
       around the ECO lane not (frozen check)
   * - 1.2
     - release-07, 35ec75a
     - both levels signed off
   * - 1.1
     - release-06, 8fd272d
     - the lane signed off, the array not (M4.W.3)
   * - 1.0
     - release-05, f4ae6c5
     - the lane signed off, the array not (M4.W.3)

Release 1.7.1
=============

Release 1.7.1 is release 1.7's design with benches that also check every
register read. No bench checked that the bits a register's row does not
list read 0, so a lane whose ``IN_LEVEL_MAX`` read returned 1 in bits 15:8
passed every run (design review, F-10). The register-read checker now runs
beside both benches (``tb_array_checked`` and ``tb_lane_checked``, which
every configuration's bench takes) and fails such a read in a lane or a top
register (run record *Register reads: the bits that a row does not list*).
Coverage and the mutant counts did not move.

The machine was new, so the closing run release-13 built every level again
from the committed files and ran the whole sign-off of the lane with ECO 1,
the array with ECO 3, lane B and array B again, and the release bars of the
first three. Every figure that ``runs/signoff.csv``
records came out equal, and release 1.2's array's final DEF has the SHA-256
of its earlier builds (run record *Closing run release-13*).

Release 1.7
===========

Release 1.7 puts ECO 3 on the arrays with ECO 2: the value merge makes the
round-robin choice of the next cycle a cycle early, so a lane's ready stays
high on a staged chunk exactly when the chunk is granted at the next edge
(specification, "ECO 3: the value merge's grant in the next cycle"). ECO
2's look-ahead held only while no other lane was busy, so a lane keeping a
16 KB field beside a lane at the design point took 0.891 beats per cycle.
The array bench's new run ``kept_pair`` holds both lanes to one beat per
cycle now. It runs in ``make check-bench-extra``, since sign-off's bench
takes twelve runs at most. Its closing run is release-12 (run records *ECO
3: the value merge's grant in the next cycle* and *Closing run release-12*).
The interface specification also says that no record of a batch that a
``tlast`` beat without a terminator ends carries the batch-end flag.

Array B with ECO 3 reads setup +55.5 ps at SS, hold +4.2 ps at FF (4.35
ps before ECO 2, 4.30 ps with it), IR 1.482%, 247.0 mW, and its port
registers' window, still open, 63.6 ps against 58.8 ps (63.8 ps before ECO
2, 64.0 ps with it), since its stage keeps the signal nets coupled to the
clock leaf of the eight late port registers off it (release-12).

Release 1.6
===========

Release 1.6 puts ECO 2 on release 1.2's routed array and on array B's: the
value merge keeps a lane's ready high on a chunk that is sure to be granted
in the next cycle, so one lane alone passes one 32-byte word per cycle
(specification, "ECO 2: the value merge's ready"). Release 1.2's merge
passed 21.3 bytes per cycle from one lane, so a lane keeping long runs
stalled its input (0.973 beats per cycle through a 16 KB kept field) and
fully kept records left up to 116 cycles after their terminator. The
array bench's ``kept_bytes`` run holds both to their limits now. The array
that ships is release 1.2's with ECO 2, around the lane with ECO 1;
release 1.2's lane and array stay in the tree as the ECOs' routed start but
no longer ship. Its closing run is release-11 (run records *ECO 2: the
value merge's ready* and *Closing run release-11*). The documents also
state what a checker had to guess at the ports and registers, and the ring
reset's path into the lanes as built.

Array B with ECO 2 reads as in release-10 to within a few tenths of a ps:
setup +55.3 ps at SS, hold +4.3 ps at FF, IR 1.481%, 246.8 mW, insertion
507.5 ps, and its port registers' window, still open, 64.0 ps against
58.8 ps (release-11). The B targets of release 1.5 below hold otherwise.

Release 1.5
===========

Release 1.5 adds derivative B on its second floorplan, the lane grid moved
east of the keep-out (629.760 x 290.304 um, 182,822 um\ :sup:`2`, 18.0%
less than release 1.4's die), beside release 1.4's levels, which ship
unchanged. Its closing run, release-10, is in the run record *Closing run
release-10*, and the README gives its verdict lines, targets and open
items. The findings of the review of release 1.4:

* R8-1, the closing run's memory: done. ``make signoff`` runs each
  configuration's recording run and release bars with a schedule by
  memory and records each run's peak. A top's run took 28.5 to 35.3 GiB,
  two tops together were stopped by the kernel again, and the release bars
  of the array with ECO 1 passed to the end (31 passed).
* R8-2, B's IR trial: traced. Sign-off puts a lane's current in at its M6
  straps' ends and middles, which loads release 1.3's long lanes' bumps
  harder; the first trial also read the lanes' power from ECO 1's GDS. Array
  B reads 1.481% on the second floorplan.
* R8-3, the README: done. The histories are here.
* R8-4, CI's time: done. CI's sign-off runs go in two chains side by side,
  and CI passed in 992 s on a nearly free machine (ci-chains-02).
* R8-5, B's clock trunk: built and recorded. Routed it met the insertion
  aim (377.5 ps), but it does not route clean, and B ships the released
  tree (507.7 ps), which leaves 8 port registers outside the 5% window.

.. image:: images/tok_array_b.png
   :width: 500px
   :alt: tok_array_b routed: the west area, three columns by two rows of lanes, the keep-out in the band

Array B as routed in release-10: the west area with the input stages, lanes 0 to 2 mirrored in the
south row and 3 to 5 in the north row, the band with the keep-out in column 0's part of it and the
merges east of it, and the result pins on the east edge within the band's height.

.. list-table:: Targets (derivative B)
   :header-rows: 1

   * - target
     - specification
     - measured
     - run, commit
   * - core clock, lane B
     - 850 MHz (1.176 ns) at SS
     - setup +171.5 ps at SS, hold +12.1 ps at FF, both modes, extracted
     - release-10, 63f99c0
   * - core clock, array B
     - 850 MHz at SS
     - setup +55.5 ps at SS, hold +4.4 ps at FF, both modes, extracted
     - release-10, fcf8eb0
   * - core clock, flat across the hierarchy
     - 850 MHz at SS
     - setup +55.5 ps at SS, hold +4.3 ps at FF; across a lane boundary +129.4 and +25.4 ps
     - release-10 (``make b-checks``)
   * - port registers near the mean clock arrival
     - within 5% of the period (58.8 ps)
     - missed: 8 of 4,767 port registers over, 63.8 ps at most (stream 2's ready register in the west
       area); listed in ``signoff/pending``
     - release-10, clocks check
   * - top ``clk`` insertion (aim)
     - at most 400 ps at SS
     - 507.7 ps with the released tree; B's own trunk reached 377.5 ps routed but did not route clean
     - release-10; top-b-tree-21
   * - partition utilization
     - 53%
     - lane B 53% at the floorplan, 18,625 um2 against its goal of at most 18,700
     - release-10, goals check
   * - top channels and keep-out
     - at most 12 um; 40 x 40 um keep-out at 35% of the width, mid-height
     - 11.814 to 11.988 um; band 53.216 um and west area 69.888 um, both regions of the top; keep-out
       4.096 um west of channel C0-1, free of cells and of M1-M5 wires
     - release-10 (``make b-checks``)
   * - outlines
     - rectangles, the top about twice as wide as tall
     - lane B 174.636 x 106.650 um; array B 629.760 x 290.304 um, 182,822 um2 (goal at most 184,000)
       and 2.17 to 1 (goal 1.8 to 2.2)
     - release-10, goals check
   * - routing layers
     - signals on M1-M6 in the lane, M1-M7 at the top, M8-M9 for power
     - as specified, 0 router violations, DRC and LVS clean at both levels
     - release-10
   * - zero SLVT
     - 0 SLVT instances
     - 0 in every netlist, DEF and GDS of both B levels
     - release-10 (``make b-checks``)
   * - sustained workload
     - 1.0 beat per lane per cycle
     - 1.000 on each of the six lanes
     - release-10, array B's bench ``workload``
   * - latency without contention
     - at most 24 cycles, equal to release 1.4's
     - 24
     - release-10, array B's bench ``latency``
   * - static IR drop
     - 3% per rail (0.75% lane, 2.25% top)
     - lane B 0.248%, array B 1.481% from 27 VDD and 28 VSS bumps; 1.730% together
     - release-10
   * - power
     - none
     - lane B 36.8 mW at TT in its sustained workload; array B 246.8 mW with its six lanes
     - release-10
   * - cells
     - planned about 28,000 a lane and 14,000 for the top
     - 42,250 a lane and 26,221 for array B at synthesis; array B 46,948 placed
     - release-10
   * - coverage and mutants
     - 90% of lines and branches; 26 of 30 and 14 of 20 mutants
     - lane B 100% and 99.7%, 30 and 19; array B 100% and 99.8%, 28 and 19
     - release-10
   * - scan shift and four-state checks
     - every chain shifts; no control output unknown after reset
     - array B's nine chains (12,510 to 12,517 flops on ``clk``, 1,297 on ``ring_clk``) and lane
       B's shift with 0 mismatches; four-state runs pass on both B levels' RTL and routed gates in three reset orders
     - release-10 (``make b-checks``)

Release 1.4
===========

.. list-table:: Targets of release 1.4 (release-09; release-10 read the same figures)
   :header-rows: 1

   * - target
     - specification
     - measured
     - run, commit
   * - core clock, lane
     - 850 MHz (1.176 ns) at SS
     - setup +160.1 ps at SS, hold +12.0 ps at FF, both modes, extracted, with ECO 1 (release 1.2:
       the same to 0.1 ps)
     - release-09, 6659fca
   * - core clock, top
     - 850 MHz at SS
     - setup +135.1 ps at SS, hold +9.5 ps at FF, both modes, extracted
     - release-09, 6659fca
   * - core clock, flat across the hierarchy
     - 850 MHz at SS
     - setup +135.1 ps at SS, hold +9.5 ps at FF, both modes, equal to the array's sign-off; across
       a lane boundary +181.6 ps and +12.6 ps (budgets from sign-off's reference register)
     - release-09 (``make check-flat-timing``), 6659fca
   * - register ring and scan shift
     - 100 MHz
     - ring: every ring path met in both levels' slack checks; shift at the top: setup +1.81 ns at
       SS and hold +9.5 ps at FF, with ``scan_en`` timed as a data input
     - release-09
   * - port budgets and skew at port registers
     - inputs 470 ps, outputs 590 ps, ring ports 4.5 ns; port registers within 5% of the period
       (58.8 ps) of the mean arrival
     - top: 42.4 ps at most from the mean at SS (the stream inputs' port registers are clocked ahead
       of it on purpose); both levels' hand-off views read back equal to sign-off within 0.8 ps, and
       the stream and result inputs keep +9.7 and +14.8 ps of hold at FF against the earliest
       register near the mean (aim +5 ps)
     - release-09 (``make check-handoff``)
   * - partition utilization
     - 53%
     - 53.0% at the floorplan; lane outline 18,603 um2 against its goal of at most 18,700
     - release-09 (``make check-floorplan``, goals check)
   * - top channels and keep-out
     - at most 12 um; 40 x 40 um keep-out at 35% of the width, mid-height
     - 11.904 to 11.958 um, band 47.862 um; keep-out free of cells and of M1-M5 wires
     - release-09 (``make check-floorplan``, ``make check-keepout``)
   * - outlines
     - rectangles, the top about twice as wide as tall
     - lane 326.5 x 57.0 um; top 688.9 x 323.5 um, 222,872 um2 (goal at most 224,500) and 2.13 to 1
       (goal 1.8 to 2.2)
     - release-09, goals check
   * - routing layers
     - signals on M1-M6 in the lane, M1-M7 at the top, M8-M9 for power
     - as specified (sign-off's routing check of each level)
     - release-09
   * - zero SLVT, Vt mix
     - 0 SLVT instances
     - 0 in every netlist, DEF and GDS of both levels; routed netlists 97.6% RVT and 2.4% LVT by
       instances in the lane, 97.2% and 2.7% in the top
     - release-09 (``make eco-checks``)
   * - sustained workload
     - 1.0 beat per lane per cycle
     - 1.000 on each of the six lanes
     - release-09, top bench ``workload``
   * - latency without contention
     - at most 24 cycles
     - 24
     - release-09, top bench ``latency``
   * - static IR drop
     - 3% per rail (0.75% lane, 2.25% top)
     - lane 0.297% VDD and 0.273% VSS; top 1.839% VDD and 2.074% VSS from bumps on a 61.44 um
       checkerboard; 2.370% together at most
     - release-09
   * - power
     - none
     - lane 36.9 mW at TT in its sustained workload; top 242.8 mW with its six lanes
     - release-09
   * - cells
     - planned about 28,000 a lane and 14,000 for the top
     - 42,250 a lane with ECO 1 (42,211 in release 1.2) and 26,221 for the top at synthesis; ECO 1
       adds 29 placed cells to the lane; the top 39,166 placed (fill and taps aside), 1,227 of them
       hold cells
     - release-09
   * - coverage
     - 90% of lines and branches
     - lane 100% and 99.7%, top 100% and 99.8%
     - release-09
   * - mutants caught
     - 26 of 30 and 14 of 20 in control logic
     - lane 30 and 19; top 28 and 19
     - release-09
   * - scan shift and four-state checks
     - every chain shifts; no control output unknown after reset
     - 9 lane chains (1,837 flops on each ``clk`` chain, 1,839 on chain 5, 208 on ``ring_clk``) and
       9 array chains (12,510 to 12,523 flops) shift with 0 mismatches; four-state runs pass on both
       levels' RTL and routed gates in three reset orders
     - release-09 (``make eco-checks``)

Release 1.4 is release 1.3's function and layouts, now with every
configuration signed off, and the record of derivative B, which was tried
and stopped. It stands on the layouts of release-09, built from a clean
checkout of commit 6659fca with ``make signoff SIGNOFF_ARGS=--record
RELEASE_JOBS=9`` (an empty HOME, 120 minutes, and 47 more for the array's
recording run and the checks, run again after an out-of-memory kill).
Later commits change only documents, run records and B's make rules for
its pictures, and, after release 1.4 landed, B's die goal in its locked
limits (commit b27fcc0). Release 1.2's lane and top and ECO 1's lane came
out byte for byte as in release-08 (the same DEF, GDS, netlists and
views), and every sign-off figure of release 1.2's levels is equal. The
whole runs of release-09::

   SIGNOFF PASS tok_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tok_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tok_lane_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tok_array_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The release bars, ``signoff run --release`` on the same layouts, each in a
checkout of the same commit after that configuration's recording run
(runs ``release-09-*-release``). The array's was still running when
release 1.4 landed; the 27 items judged by then passed and none failed,
with drc and the record not yet judged::

   SIGNOFF PASS tok_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tok_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tok_lane_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The findings of the review of release 1.3 (*SPLIT_PART tokenizer array:
design review*, section "Review of release 1.3"):

* R7-1, the array's frozen check: done. It now starts from release 1.2's
  routed netlist of the array (ports, netlist, clock tree and logic kept),
  passes, and the ``tool:`` row is gone; ``make check-eco-array`` also
  compares the array's database and DEF with release 1.2's byte for byte.
* R7-2, the lane's input capacitances: open and listed. The extractor is
  deterministic and local; a third attempt, with every wire kept and the
  set term east of the input nets' corridor, came out worse (315 pins, up to
  2.97 fF), because 24 of the 32 mask nets lie inside the corridor. The
  released method stays (267 pins, up to 0.87 fF), and the array's stream
  inputs lose 0.06 ps of setup and 0.17 ps of hold (run record *ECO 1: the
  lane's input capacitances*).
* R7-3, flat setup: done. The path was the same in both runs; only the
  budget's reference register, picked from all registers' mean, moved from
  lane 4 to lane 2. The flat check now reads the top's hand-off SPEF and
  counts the budgets from sign-off's register: +135.1 ps of setup at SS
  and +9.5 ps of hold at FF with either lane, as the array's sign-off
  reads (run record *Flat timing against the array's sign-off*). This
  fixes the weakness listed in release 1.3 from R6-1 (see "Known
  weaknesses as of release 1.4" below).

Derivative B, release 1.3's function on three columns by two rows of a
squarer lane, stopped at the array's routing trial (run record *Derivative
B: lane B and the array's trials*; *SPLIT_PART tokenizer array:
specification*, section "Derivative B: six lanes on a smaller outline").
Lane B (174.6 x 106.7 um, RAMs at the four corners, edge pins on M6) routed clean
and passed every item of its sign-off but the record of a new
configuration. The array's floorplan put every lane pin of both rows on a
track (row 0 mirrored at 11.974 um), and its static drop with the six
lanes' loads read 1.455% against the 2.25% share on release 1.3's mesh.
Global routing passed once the band took the die goal's 5.376 um and the
lanes' results faced the band, but detailed routing left 9,919
violations, 8,623 of them in channel C0-1, which meets the band under the
keep-out. The channels may be at most 12 um wide and the die goal's
allowance went to the band, so B stopped and saves no area in this
release; as tried it would have saved 56,884 um\ :sup:`2` (25.5%) of the
die. ``make b`` builds it, ``make signoff`` leaves it out, and CI runs
lane B through placement with its checks and the early sign-off of both of
B's levels; B's array flow, its own checks and hand-off views are not in
CI, since the array does not route.

.. image:: images/tok_array_b.png
   :alt: derivative B's array placed: three columns by two rows, the keep-out in the band

B's array as placed in trial top-b-04 (571.8 x 290.3 um), with lanes 0 to 2
mirrored in the south row. ``doc/images/tok_lane_b.png`` shows lane B.

The exit criteria:

* Every configuration signed off from one clean rebuild, with its release
  bars: met for release 1.3's four configurations, SIGNOFF PASS from
  release-09 and release bars PASS for three of them, the array's
  unfinished at landing (the array's recording run was run again after an
  out-of-memory kill); every own check passes but the listed
  ``check-eco-inputs``.
* Zero SLVT at both levels with the Vt mix: met, 0 SLVT in every netlist,
  DEF and GDS (release-09, ``make eco-checks``).
* One beat per lane per cycle and latency equal to release 1.3's: met,
  1.000 on each lane and 24 cycles, equal to release 1.3 (release-09, the
  array's goals).
* Derivative B signed off on its smaller outline: not met, stopped at the
  array's detailed routing.

What stays open: the lane's input capacitances (``signoff/pending``), the
top's ``clk`` insertion over the 400 ps aim, the reach of one ring and the
latency at its limit (*SPLIT_PART tokenizer array: integration notes*,
section "Open items and known weaknesses"), and derivative B.

Known weaknesses as of release 1.4
----------------------------------

The weaknesses below stand after release 1.4, each with the run that shows
it. The list of release 1.3, which was unchanged when release 1.4 landed,
also held the flat check's reference register: the flat check counted the
port budgets from a lane register, where sign-off counts them from a top
register, and read the top's SPEF from the placer-router (R6-1), so its
hold on port paths was no measure of the array's margin. Release 1.4
fixed it (R7-3 above, runs flat-17 and flat-18, and ``make
check-flat-timing`` in release-09), and the entry is gone.

* ECO 1's lane reads other input capacitances than release 1.2's views
  give, by up to 0.87 fF (listed under ECO 1's targets in release 1.3); a
  chip timed on release 1.2's lane views is off by that much at those
  pins. Release-09's ``make check-eco-inputs`` reads 267 of 357 pins, up
  to 0.874 fF, and the row stands in ``signoff/pending`` (run record *ECO
  1: the lane's input capacitances*).
* The array bench cannot see when a lane takes a beat or leaves reset, so
  it checks ``LAST_ERROR``'s age with a few ``clk`` cycles of slack, and
  it sweeps only the core reset over the refresh period (the lane bench
  sweeps both). The new runs build their beats from the bench's own copy
  of the split rule, which only agreement with the design checks (array
  runs ``last_error_fill`` and ``last_error_resets``; *SPLIT_PART
  tokenizer array: design review*, section "Review of the plan for ECO
  1").
* The uncontended latency sits exactly on its limit of 24 cycles, and the
  lane's share of it (20 cycles after an input gap) too (release-09, top
  bench ``latency``, and release-07 for the lane's share).
* Four mutants survive, one in the lane and three in the top. Each was run
  through every bench run and changes no port's behaviour that the
  specification fixes (run record *Surviving mutants*, and release-09).
* The top's hold at FF is +9.5 ps at sign-off, the least margin of any
  sign-off figure (release-09).
* The top's registers see 504.3 ps of clock insertion at SS (release-07),
  over the aim of 400 ps, with 80.0 ps of skew, and 26.5 ps more than in
  release 1.1, which release 1.2 was not to let grow. The lanes' clock
  pins set it, and the tree builder's depth to them follows the placement:
  the lane's corrected views moved the top's placement, and the tree stage
  read 545.2 ps against 481.9 ps on release-06's placement with the same
  views (run record *Closing run release-07*, run top-tree-22). The trials
  of a branch of our own are in the run record *Top clock tree: arrivals
  by branch, and tree trials*. Release-08 and release-09 rebuilt the top
  byte for byte, so the figure stands.
* No register lies within 5 ps of the mean clock arrival at SS in
  release-07 (the port registers sit ahead of it and the merges after), so
  the hand-off check takes the register nearest the mean there, 8.2 ps
  off (run record *Closing run release-07*).
* DRC markers that sign-off does not judge, in rules that stock blocks
  break too, stand at 529,682, nearly all V7.M8.AUX.2 under the M8 mesh
  (release-07; their rise with the mesh is in the run record *Power mesh
  for bumps 61.44 um apart*).
* The core grid's stacked vias from M2 to M5 land on M4 shapes 24 nm tall
  with no enclosure of the V4 cut; the deck passes them (run record
  *Landings on the RAMs' supply bars*, section "Not checked", release-07).
* The flow's own extraction of the routed lane still takes vias at 0 ohm;
  only its hand-off views use the open extractor (run record *ECO 1:
  LAST_ERROR on the routed lane*, section "Not checked", release-08).
* Each lane still brings its outputs out in the lowest 22 um of its east
  edge, and the top routes with a global-routing reserve only in the
  channel between rows 0 and 1 (trials lane-pins-02 and
  top-grt-reserve-01).
* The keep-out is enclosed by the array on M1 to M5, so the sensor's
  wires must leave it on M6 or above; and one configuration ring reaches
  16 nodes, so the four arrays stand on two rings (run handoff-01, run
  record *Hand-off views read back*).
* The equivalence check ends without an answer, not with a counterexample,
  on a lane netlist with one gate changed. It still fails there (run
  checks-04, run record *Own checks on bad inputs*).
* CI's early run of the top takes its synthesized netlist, because the top
  that CI places stands on the placed lane's abstract, whose single timing
  view sign-off treats as typical-only (run top-early-placed).

Release 1.3
===========

Release 1.3 is release 1.2 with ECO 1, ``LAST_ERROR`` in each lane's
``STATUS`` register. It stands on the layouts of release-08, built from a
clean checkout of commit d569835. The commits after it add the array's
``tool:`` row to ``signoff/pending`` with the stand-in ``make
check-eco-array`` (run on release-08's build, below), and change documents
and run records. Release 1.2's RTL, constraints and flow are unchanged,
and make rebuilt its lane and top byte for byte as release-07 made them
(same DEF, GDS and netlist). The RTL and bench changes are patches in
``eco/``, the layout change is one stage on the routed lane, and the array
is release 1.2's database around the changed lane, whose abstract is
unchanged (run record *ECO 1: LAST_ERROR on the routed lane*). The whole
runs of release-08::

   SIGNOFF PASS tok_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tok_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tok_lane_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL tok_array_eco1 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record

The release bars, ``signoff run --release`` on the same layouts (runs
``release-08-*-release``)::

   SIGNOFF PASS tok_lane_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL tok_array_eco1 (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

The array's release run fails on the same frozen item alone (its record
check passed). The release bars of release 1.2's lane and top were not run
on release-08's layouts before release 1.3 landed. Those layouts are byte
for byte release-07's, whose release bars passed (runs
release-07-lane-release and release-07-top-release).

ECO 1, by the targets of its plan:

* Function: the lane and array benches check the bit against the patched
  model in the cases of the design review's rows ECO-1 to ECO-6, and the
  ring agent checks it in every ``STATUS`` read of every run; the oldest
  read was 8.76 ``ring_clk`` cycles behind the ``clk`` side, inside the
  stated R = 9. Coverage 100% of lines and 99.7% of branches in the lane
  (99.8% in the array), and 30 and 28 of 30 mutants caught, as in release
  1.2.
* Layout: 29 cells added, none moved, resized or removed (sign-off's
  frozen check), no hold cell needed. The lane's slacks stay within 2 ps of
  release-07's at every mode and corner, the array's are unchanged, and
  the uncontended latency stays at 24 cycles.
* Missed: the lane's input capacitances in the Liberty views are not equal
  to release 1.2's. No input net gained or lost a cell, but 267 of 357
  pins differ by up to 0.87 fF, through their coupling to the input
  register's rerouted outputs (``signoff/pending``, ``make
  check-eco-inputs``).

.. image:: images/tok_lane_eco1.png
   :alt: tok_lane with ECO 1, its 29 new cells ringed in red

The routed lane with ECO 1 (326.5 x 57.0 um, closing runs release-08 and
release-09): the 29 new cells are ringed, the set term at the input register on the west
edge, the three new flops beside the register block, and the ``STATUS``
term beside the ring node. ``doc/images/tok_lane.png`` shows release 1.2's
lane.

The findings of the review of release 1.2 (*SPLIT_PART tokenizer array:
design review*, section "Review of release 1.2"):

* R6-1, flat hold at FF: traced, and the lane's views are right. The flat
  worst path (``rst_n`` into stream 4's input stage) passes no lane pin;
  the flat check counts port budgets from a lane register 10.8 ps earlier
  than sign-off's top register and reads the placer-router's SPEF of the
  top (run record *Flat hold at FF against the top's sign-off*).
* R6-2, the six-lane outline: counted without a run. Three columns by two
  rows of a reshaped lane fit at 92% of the usable tracks on the worst
  cut and would save 27% of the die; it is a later area job (the
  specification's section "Routing supply").

The three exit criteria:

* Every level signed off from one clean rebuild: not met. Release 1.2's
  lane and top and ECO 1's lane pass; the array around the ECO lane fails
  only sign-off's frozen check, listed as a fault of the command.
* Zero SLVT at both levels with the Vt mix: met (release-08, ``make
  checks``).
* One beat per lane per cycle in the sustained workload: met, 1.000 on
  each lane (release-08, top bench ``workload``).

Release 1.2
===========

Release 1.2 stands on the layouts of release-07, built from a clean
checkout of commit 35ec75a; the commits after it change documents and run
records only. The array's M4.W.3 markers, listed until release 1.1 as a
fault of the sign-off command, were the lane's own landings on the RAMs'
supply bars, and with legal landings the array is signed off. The release
bars, ``signoff run --release`` on the layouts of release-07 (runs
release-07-lane-release and release-07-top-release)::

   SIGNOFF PASS tok_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tok_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The findings of the review of release 1.1 (*SPLIT_PART tokenizer array:
design review*, section "Review of release 1.1"):

* R5-1, the RAM-bar landings: fixed. The lane redraws them after routing
  as 72 nm of M4 with one cut inside each bar; the array's DRC reports no
  M4.W.3 marker, and the pending row and ``make check-drc-rams`` are gone
  (run record *Landings on the RAMs' supply bars*, release-07).
* R5-2, the lane's hand-off views: fixed. Its SPEF comes from the open
  extractor with the kit's via resistances, its Liberty views and one SDC
  per mode and corner are written on it, boundary arcs moved by 3 ps at
  most, and the views read back equal to the lane's sign-off within
  0.8 ps (run record *Lane hand-off views from the open extractor*).
* R5-3, the inputs' hold: fixed. The routed hold repair gives the stream
  and result inputs the 5 ps window of the reference register; against
  the earliest register near the mean they keep +9.7 ps (stream) and
  +14.8 ps (``val_tready``) at FF, and ``make check-handoff`` passes (run
  record *Hold of the top's inputs against any register near the mean*).
* R5-4, the mesh's cost: read from the reports. No strap, via stack or
  detour took the time; the grid moved the placer's first routing
  estimate, the tree builder then put two more buffer levels in front of
  the lanes' clock pins, and repair left a different worst path with
  smaller cells. The mesh is kept (run record *Where the top's setup and
  clock insertion went with the new mesh*).

The three exit criteria:

* Both levels signed off from one clean rebuild: met (release-07).
* Zero SLVT at both levels with the Vt mix: met (release-07,
  ``make checks``, figures in the targets table as released).
* One beat per lane per cycle in the sustained workload: met, 1.000 on
  each lane (release-07, top bench ``workload``).

The uncontended latency stays at 24 cycles, the top's setup at SS
(+135.1 ps), hold cells (1,227), slew (0 pins over), the outline goals,
both IR shares and 0 SLVT stay inside the limits that release 1.2 keeps.
Global routing overflow fell from 1,481 tracks on 735 gcell edges to 454
on 269. The top's clock insertion did not stay put: it rose from 477.8 to
504.3 ps at SS (a listed miss, in "Known weaknesses as of release 1.4"
above).

Release 1.1
===========

Release 1.1 stands on the layouts of release-06, built from a clean
checkout of commit 8fd272d; the commits after it change documents and run
records only. It changes the top's hand-off views and its power mesh; the
lane is byte for byte that of release 1.0. The array is **not signed off**:
its one open sign-off item, M4.W.3, was listed as a fault of the sign-off
command and turned out to be the lane's own landings (release 1.2).
The release bars, ``signoff run --release`` on the layouts of release-06
(runs release-06-lane-release and release-06-top-release)::

   SIGNOFF PASS tok_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL tok_array (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

The findings of the review of release 1.0 (*SPLIT_PART tokenizer array:
design review*, section "Review of release 1.0"):

* R4-1, stream-input hold and the hand-off: partly fixed. The hand-off
  views were the cause; the top's SPEF now comes from the open extractor
  with the kit's via resistances, each mode and corner has its own SDC
  with the budgets' drivers, and the views read back equal to sign-off
  within 0.8 ps at SS, TT and FF (runs handoff-04 and release-06). The
  stream inputs keep +6.4 ps of hold at FF against the SDC's register and
  +4.4 ps against the earliest register near the mean, 0.6 ps under the
  aim of +5 ps (run record *Closing run release-06*).
* R4-2, the top's clock tree: still open. The lanes' clock pins, not the
  far gates, set the insertion (run record *Top clock tree: arrivals by
  branch, and tree trials*). A branch of our own to them met 400 ps when
  routed (393.4 ps) but needed 4,292 hold cells against the limit of
  4,000, and was not kept. Release-06 reads 477.8 ps at SS, 23 ps more
  than release-05 on the new mesh, and 91.5 ps of skew.
* R4-3, the power feed: fixed. M8 and M9 straps of 2 um every 6.144 um hold
  bumps on a 61.44 um checkerboard at 1.839% and 2.073% at the top and
  2.369% for both levels (run record *Power mesh for bumps 61.44 um
  apart*, release-06).
* R4-4, the table of faults found later: fixed, one table with ids F-1 to
  F-9.

The three exit criteria:

* Both levels signed off from one clean rebuild: not met. Release-06
  passes the lane and leaves the array OPEN on the DRC tool item alone.
* Zero SLVT at both levels with the Vt mix: met (release-06,
  ``make checks``, figures in the targets table as released).
* One beat per lane per cycle in the sustained workload: met, 1.000 on
  each lane (release-06, top bench ``workload``).

The uncontended latency stays at 24 cycles, and the top's setup at SS
(+133.0 ps), hold cells (1,083) and slew (0 pins over) stay inside the
limits that release 1.1 keeps. Global routing ends as in release-05, with
1,481 tracks over on 735 gcell edges (1,652 on 786 in release-05), which
detailed routing cleared with 0 violations.

Release 1.0
===========

Release 1.0 stands on the layouts of release-05, built from a clean
checkout of commit f4ae6c5; the commits after it change documents and run
records only. The array in it is **not signed off**: its one open item is
the M4.W.3 DRC item, then taken for a fault of the sign-off command, and
hand-off and release went on from that routed database
(``make handoff``, views listed in *SPLIT_PART tokenizer array:
integration notes*, section "Hand-off views"). The release
bars, ``signoff run --release`` on the layouts of release-05 (runs
release-05-lane-release and release-05-top-release)::

   SIGNOFF PASS tok_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL tok_array (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

The array's release run fails only on the open M4.W.3 item, which the
release bars do not let stand open. The run record *Closing run
release-05* compares the targets table with that run.

The three exit criteria:

* Both levels signed off from one clean rebuild: not met. Release-05
  passes the lane and leaves the array OPEN on the DRC tool item alone;
  every other check of the array passes.
* Zero SLVT at both levels with the Vt mix: met (release-05,
  ``make checks``, figures in the targets table as released).
* One beat per lane per cycle in the sustained workload: met, 1.000 on
  each lane (release-05, top bench ``workload``).

The RTL is frozen at commit 82b0d5e (run record *RTL freeze*). From there an
RTL change needs a reason from a report, a review or a failing test; none
was made since.

The lane count is 6, the value of ``LANES`` whose total cell count comes
nearest the planned 238,000 (run record *First synthesis and the lane
count*). The specification's section "Design point" gives the counts behind
it.
