First whole sign-off run of the lane
====================================

The whole run (``-j 8``, 26 minutes) judged the lane of run route-05: the
synthesis of 42,211 cells placed on a 326.5 x 57.0 um core, with the port
buffers, the RAM leaf buffers and the hold repair on extracted wires of the
run record *Timing and electrical checks on the routed lane*. It ended in
FAIL, with 23 checks passed and five failed::

  SIGNOFF FAIL tok_lane (not signed off): 23 passed; failed: gatesim, ir, drc, lvs, record

Two of the failures were ours. ``drc`` and ``lvs`` found 340,607 wires and
15,868 cells of the database missing from the GDS. The GDS was two layouts
old: the make rule behind it depended on ``final.def``, which has no recipe
of its own, so make never saw the DEF change when the final stage wrote it
again. The GDS now depends on ``final.odb`` as well, and the DEF and netlist
rules check their files after the stage. With the GDS streamed again from the
same database, a run of ``--only drc,lvs`` passed both (drc on 40 of the die's
198 windows, as sign-off samples them, with no marker outside the 11 rules that
stock blocks break too).

The other three are open, with a row each in the pending list:

``gatesim``
   All 20 runs fail on the synthesized and on the final netlist alike, from a
   random or an all-ones start (``ERROR at 8000 ps: unexpected ring word head
   1``). The bench's ring monitor looks at ``ring_out_valid`` before the ring
   reset has been sampled once, so it sees the power-up value of the output
   register. The RTL run starts from zeros and never shows it. This is a bench
   matter, not a layout one.

``ir``
   The static drop is 2.62% on VDD and 2.33% on VSS (18.3 mV) against 0.75%,
   worst inside ``u_in_fifo.g_ram[0]``. The logic between the two RAM rows drops
   only 0.2 to 0.3%. Two things make the RAM rows heavy. Each 128x64 RAM counts
   4.7 mW from its Liberty (1.3 pJ on each clock edge of two clock pins) on top
   of the 2.5 mW that the limits give it, so the nine RAMs draw 64 mW of the
   lane's 77 mW, where the specification's "Power" section has 21.5 mW. And a RAM reaches the grid only
   through the one or two lane M5 straps of each net that cross it. Scaled by
   hand to the planned RAM current, the drop there would still be about 0.9%,
   so the lane's grid needs denser straps over the RAM rows as well. Both are changes to the
   power view or the power grid, outside the route stages.

``record``
   ``runs/signoff.csv`` has no row for the lane yet. It gets one from a
   ``--record`` run once the layout is final.

Figures of the run:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack (ns)
     - hold slack (ns)
   * - func
     - SS
     - 0.169
     - 0.034
   * - func
     - TT
     - 0.400
     - 0.021
   * - func
     - FF
     - 0.480
     - 0.012
   * - shift
     - SS
     - 0.902
     - 0.034
   * - shift
     - TT
     - 0.988
     - 0.021
   * - shift
     - FF
     - 1.033
     - 0.012

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - total negative slack
     - 0 in every mode and corner
   * - clock latency, skew, worst clock-pin slew
     - 205 ps at SS, 32 ps, 32 ps at TT
   * - power (TT, workload)
     - 77.2 mW, of which 63.9 mW in the RAMs and 4.5 mW in the clock tree
   * - IR drop
     - 2.62% VDD, 2.33% VSS
   * - utilization
     - 63.3% (cells, taps and RAMs over the core)
   * - router violations, drc markers
     - 0, 0
   * - wire length
     - 323,217 um

The stages' own checks were each seen to fail once on a bad input. The
detailed route stage stopped with ``395 router violations left`` when the
global route ran without the RAM pin columns, the GDS merge exited with
``no layout for fakeregfile_128x64 fakeregfile_64x64`` when no cell was
allowed to be empty, and a timing view refused to be written with both
corners loaded.

Not checked here: hold inside the lane under the array's flat timing (the 10
ps margin is meant to cover the 4 to 6 ps it loses there), the drc windows
that the deck did not sample, and the IR drop with the array's real landing
points for the west column of lanes, which lie 7 um closer to the RAMs.
