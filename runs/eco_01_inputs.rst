ECO 1: the lane's input capacitances
====================================

ECO 1 aims at input pin capacitances in the lane's Liberty views equal to
release 1.2's. The released stage misses it: 267 of 357 pins differ, by
0.874 fF at most (``in_tdata[202]``, release-08). This record asks first
whether the extractor is to blame, and then tries a third way of wiring the
set term. Runs eco-02a to eco-02d below. The build was a copy of
release-08's, and every run used 8 threads.

The extractor
-------------

Run eco-02a extracted release 1.2's ``build/tok_lane/final.def`` as the
hand-off does (``flow/common/handoff_spef.tcl``), twice, and once more on a
copy with one new net, a 5 um M4 wire from (240.000, 29.484) to
(245.000, 29.484) um on a free track. Each SPEF was then turned into the
three Liberty views by ``flow/common/handoff_timing.tcl``, one corner a
session. ``make check-extract-locality`` repeats the SPEF part.

The two plain runs gave the same SPEF line for line apart from its date, and
the same as release 1.2's ``handoff.spef``, which was extracted with 4
threads. Their Liberty views were equal byte for byte. With the added wire::

   53263 nets, 1 in one file only: probe_wire
   2 nets differ, 0 of them port nets (0 inputs)
   largest change of total capacitance: +0.3232 fF on _2473_

The two nets are the wire's neighbour ``_2473_`` (0.237 fF of coupling to
it) and ``port_net_945144``, which runs beside ``_2473_`` with 4.25 fF of
coupling and gained 0.080 fF. All 357 input pins kept their capacitance at
SS, TT and FF. So the extractor is deterministic and local: a pin's
capacitance moves only when wires near its own net move. The 443 port nets
of the second trial in *ECO 1: LAST_ERROR on the routed lane* ("Inputs")
therefore came from wires that the router changed, not from the extractor.
That trial's database was not kept, so this could not be checked on it.

Where the mask nets lie
-----------------------

The lane has 322 input nets with their pins on the west edge. Their wiring
runs on M2 to M6 from x = 0 to 46.979 um, over y = 7.6 to 56.8 um, and the
input register stands inside that corridor (the ``skid_user`` flops at x =
0.1 to 31.4 um). Of the 34 nets that the set term reads
(``skid_user[31:0]``, ``skid_last``, ``skid_valid``), only 10 have wiring
east of the corridor. The other 24 mask nets lie wholly inside it, flop and
loads, so no branch to them can join east of the input nets. Whatever
reaches them must cross the corridor.

Third attempt: the corridor
---------------------------

Run eco-02b is the stage with ``ECO_LANE_METHOD=corridor``
(``flow/eco/lane/last_error_corridor.tcl``, which sets two variables and
runs the released script). It differs from the released method in three
ways:

* The corridor's east bound is taken from the wiring of the west-edge input
  nets, plus 1 um, which gives 47.979 um. No new cell stands west of it.
* The corridor is closed to the ECO's global routing on M2 to M6, the lane's
  signal layers, by region adjustments of 1.0. M1 is no routing layer here.
* Only the new nets and those that lost a pin are routed again. The
  incremental session removes the wires of every net whose pins change, so
  the 53 nets that only gained a pin are copied onto holder nets before the
  session ends and get their wires back before detailed routing.

With the corridor fully closed, global routing stopped with GRT-0232
(overflow 1,670), because 24 of the new pins can only be reached through it.
The run that counts takes ``-allow_congestion``, so that each of those
branches leaves the corridor by the shortest way. Detailed routing then ended
with 0 violations. Moving the set term east of the corridor put every one of
its gates more than 40 um from its drivers, so the stage added 24 wire
buffers in place of 7, 46 cells in all.

Against release 1.2's DEF, 53,208 nets kept their wiring, 22 kept all of it
and gained branches, and 58 lost some of it. Five of those are input nets
(``in_tdata[223]``, ``[229]``, ``[233]``, ``[243]`` and ``in_tuser[63]``),
where the router took up a few segments to clear its violations. The
released stage left 63 nets with lost wiring, most of them routed anew
(up to 127 segments on ``net908``).

The input capacitances came out worse. The branches to the 24 inner mask
nets run 15 to 45 um east along the input nets, and ``skid_user[10]``'s net
``_1047_`` alone gained 27.3 fF:

.. list-table::
   :header-rows: 1

   * - figure, against release 1.2's views
     - released stage (release-08)
     - corridor (eco-02b)
   * - input pins that differ (SS, TT, FF)
     - 267, 265, 267
     - 314, 314, 315
   * - pins that differ by more than 0.1 fF
     - 25
     - 39
   * - largest change
     - -0.874 fF, ``in_tdata[202]``
     - +2.965 fF, ``in_tdata[243]``
   * - sum of the changes at SS
     - +5.07 fF
     - +33.03 fF
   * - cells added, removed, resized, moved
     - 29, 0, 0, 0
     - 46, 0, 0, 0
   * - nets rerouted (frozen check)
     - 97
     - 126
   * - setup, func SS
     - +160.1 ps
     - +160.2 ps
   * - hold, func FF
     - +12.0 ps
     - +12.0 ps
   * - sign-off electrical
     - pass
     - 38 pins over the slew limit at SS

Sign-off of the corridor lane (eco-02c,
``signoff run signoff/tok_lane_eco1.toml -j 8``)::

   SIGNOFF FAIL tok_lane_eco1 (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults

Frozen, equivalence, DRC, the slack goals and the abstract's comparison
(``make eco-handoff-lane``) passed. The electrical check failed on slew. The
worst pin is ``eco1_and_10_13/A`` at 490 ps against 320 at SS, where a mask
flop's ``SDFHx1`` drives its new branch out of the corridor. The variant is
therefore worse on the input capacitances and breaks the slew limit. It is
not the stage's method. It stays selectable by the make variable, and the
released method is unchanged: run again after the script's edit (eco-02e),
it gave release-08's DEF apart from its date, and the same netlist and
Liberty views, and ``make check-eco-inputs`` read 267, 265 and 267 pins
again, 0.874 fF at most.

Effect on the array
-------------------

Run eco-02d timed the array's hand-off netlist, SPEF and SDC
(``build/handoff/tok_array``) with each lane view, by
``scripts/stream_slack.tcl``. It reports the worst slack of the paths that
end at the lanes' stream inputs (``in_tdata``, ``in_tuser``, ``in_tlast``,
``in_tvalid``: 322 pins on each of the six lanes, all timed), which start at
the array's input stages:

.. list-table::
   :header-rows: 1

   * - lane view
     - setup, SS
     - hold, FF
   * - release 1.2
     - +297.42 ps
     - +46.24 ps
   * - ECO 1 as released
     - +297.36 ps
     - +46.08 ps
   * - corridor (eco-02b)
     - +297.41 ps
     - +46.26 ps

The worst ends are ``g_lane[5].u_lane/in_tdata[195]`` (setup) and
``g_lane[1].u_lane/in_tdata[7]`` (hold) with every view. The released ECO's
capacitances cost the array 0.06 ps of setup and 0.17 ps of hold on these
paths.

Not checked
-----------

The corridor variant ran once, so its determinism with pinned threads is
unchecked. Closing the corridor to the detailed router as well, with
obstructions, was not run: 24 mask nets can't be reached through a closed
corridor, as global routing already showed. The stream slack above is the
array's hand-off timing, not a flat run of the array with the ECO lane.
