Closing run release-05
======================

Run release-05 rebuilt both levels of commit f4ae6c5 from a clean checkout
with ``make signoff THREADS=8 RELEASE_JOBS=12 SIGNOFF_ARGS=--record``:
synthesis, both flows to GDS with the hand-off views, the whole sign-off of
the lane and then of the top, and the project's own checks. It ran from
01:02 to 02:06 on 2026-12-24 (63.8 minutes), on a new machine whose first
rebuild of commit a63cb8f had reproduced release-04's figures exactly.

Verdicts
--------

::

   SIGNOFF PASS tok_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN tok_array (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

The top's one open item is the pending row ``tok_array:drc:rule/M4.W.3``,
whose reason starts with 'tool:'. It was tried again here::

   OPEN  drc          3 of 4 items passed, 2270 s
           fail rule/M4.W.3: 6717 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
           note: the deck ran on 456 of the die's 2277 windows; --seed draws others

and ``make check-drc-rams`` placed every one of them over a RAM of a lane::

   M4.W.3: 6717 markers, 6717 over a RAM of a lane (6 lanes, 9 RAMs each), 0 elsewhere

The electrical check, which failed release-04 on 24 slew pins, passes
every item (run record *Top slew in the channel between rows 0 and 1, and
hold repair to its margin*).

Figures against release-04
--------------------------

.. list-table:: Top (sign-off unless named)
   :header-rows: 1

   * - figure
     - release-04 (d48b4b5)
     - release-05 (f4ae6c5)
   * - setup at SS / hold at FF, both modes
     - +150.5 / +11.7 ps
     - +164.5 / +7.6 ps
   * - shift setup at SS
     - +1,861.1 ps
     - +1,861.1 ps
   * - pins over the slew limit at SS
     - 24
     - 0
   * - clock arrival at the top's registers, SS / TT / FF
     - 454.5 ps at SS
     - 454.6 / 344.0 / 282.1 ps
   * - port registers from the mean, SS (window 58.8 ps)
     - 43.4 ps
     - 45.6 ps
   * - placed cells, fill and taps aside
     - 45,207
     - 40,324
   * - hold cells
     - 7,319
     - 2,443
   * - drop, VDD / VSS
     - 1.949% / 2.144%
     - 1.949% / 2.144%
   * - power at TT
     - 243.2 mW
     - 242.7 mW, 221.5 mW of it in the lanes
   * - DRC M4.W.3 markers (tool item)
     - 6,529
     - 6,717
   * - coverage, lines / branches
     - 100% / 99.8%
     - 100% / 99.8%
   * - mutants, all / control
     - 28 (2 more proved equivalent) / 19
     - 28 of 30 / 19 of 20

The lane's figures are those of release-04, since nothing in its flow
changed: setup +160.1 ps at SS and hold +12.0 ps at FF, power 36.9 mW, drop
0.297% (VDD) and 0.273% (VSS), outline 18,603 um2, coverage 100% and 99.7%,
mutants 30 of 30 and 19 of 20.

The hold cells by what they feed, counted on the routed top by following
each one to its first load that is not a hold cell: 2,052 into the input
stages' registers behind the stream port buffers, 340 ahead of those port
buffers, 27 on scan hops, 19 into the merges, 2 into the output slices, 1
on the ring, 1 into a lane pin and 1 elsewhere. A stream input bit carries
about one.

Own checks
----------

``make checks`` on the routed netlists passed every check: the scan shift
of the lane's 9 chains and the array's 9 chains (0 mismatches, 0 unknown),
four-state in three reset orders on both levels' RTL and gates, flat
timing, IR sum, floorplan, keep-out, the Vt mix and ``check-drc-rams``::

   mode   corner check       flat   flat TNS  boundary      lane       top
   func   SS     setup      124.3        0.0     180.0     160.1     164.5
   func   FF     hold         6.2        0.0      19.1      12.0       7.6
   flat timing: pass
   sum         2.441 %  (limit 3.00 %)

Every netlist, DEF and GDS of both levels has 0 SLVT instances. The routed
netlists are 97.6% RVT and 2.4% LVT by instances in the lane, and 97.3% RVT
and 2.7% LVT in the top. The GDS files are 97.8% and 98.2% RVT.

Flat timing's worst hold at FF is a stream input, ``in5_tuser[27]`` into
``g_stream[5]``'s ``held_beat[283]``, at +6.2 ps. Sign-off reads the same
path at +15.4 ps (its worst hold, +7.6 ps, is a scan hop), and the array's
hand-off views with the hand-off SDC read it at -2.0 ps (run handoff-02).
The port budget's minimum delay counts from the register at the mean clock
arrival, and the runs take different registers there: sign-off
``u_val_merge.beat_data[480]`` at FF, the hand-off SDC
``u_val_merge.g_lane[5].first_word[111]``, taken at SS. With the project's
own SDC and its port drivers, the hand-off views read -1.4 ps, 16.8 ps
under sign-off's figure for the same path. This is listed among the known
weaknesses.

Hand-off views read back (run handoff-02)
-----------------------------------------

``scripts/handoff_readback.tcl`` read the array's hand-off views of this
run back into the timer, one corner a session: ``tok_array.v`` with the
cells', RAMs' and the lane's Liberty views of that corner, the array's SPEF
of that corner, and either the hand-off ``tok_array_func.sdc`` or the
project's own func constraints. It ran in the placer-router's timer
(tools/README.rst names it) from the release-05 checkout, as
``PLATFORM_DIR=build/platform/asap7 HANDOFF=build/handoff CORNER=ss``
(then ``ff``, and each once more with ``SDC=constraints/tok_array.func.sdc``)::

   constraints                      setup at SS   hold at FF
   hand-off SDC, no port drivers    +156.3 ps     -2.0 ps (in5_tuser[27])
   project SDC, port drivers        +151.8 ps     -1.4 ps (in5_tuser[27])
   sign-off, release-05             +164.5 ps     +7.6 ps (+15.4 ps on in5_tuser[27])

Setup reads 8 to 13 ps under sign-off's on the hand-off SPEF and views; the
hold side is the reference register of the port budgets (above). A trial
that wrote the hand-off SDC's hold budgets from a second session at FF
(run handoff-03, not kept) took ``g_stream[4].u_in_stage.lane_tdata[144]``,
itself a port register, as the register nearest the mean there, and the
same stream input read -16.1 ps; the views of this run were written again
as before and came out equal to them. The spread of the registers around
the mean at FF, not the corner at which one is taken, sets this figure. The views
of the earlier layouts were read into their other tools in run handoff-01;
that was not repeated here.

Release bars
------------

``signoff run --release`` on each level of this run's layouts, from the
same checkout (outputs in folders of their own), after the whole runs::

   SIGNOFF PASS tok_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL tok_array (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

Both record checks passed: every figure stayed within the recorded ones of
``runs/signoff.csv``. The top fails on its one pending row, which the
release bars do not let stand open::

   tok_array:drc:rule/M4.W.3   tool: the array's DRC does not take the RAMs inside the lane's GDS as their LEF pins ...
   FAIL  drc          3 of 4 items passed, 2023 s
           fail rule/M4.W.3: 6717 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...

README targets against this run
-------------------------------

Each figure of the README's targets table was read from this run: the
timing, clock, power, drop, outline, coverage and mutant figures from the
two levels' ``report.json`` (``build/signoff/tok_lane`` and
``build/signoff/tok_array``), the flat timing, floorplan, keep-out, scan,
four-state, Vt and IR-sum figures from the output of ``make checks``, and
the hold-cell count from the routed top's database. The README was written
from them after the run; no figure of the run was changed.
