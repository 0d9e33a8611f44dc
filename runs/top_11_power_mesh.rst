Power mesh for bumps 61.44 um apart
===================================

The top's static drop rested on bumps on a 30.72 um checkerboard, a
micro-bump pitch, and VSS ended at 2.144% of its 2.25% share in release-05.
This record widens and tightens the M8 and M9 mesh so that a checkerboard
of twice that pitch holds both rails inside the top's share (commits
63a0f22 and 09fcd3b). The top was rebuilt from its floorplan with four
threads, on release-05's lane, which did not rebuild.

Cause
-----

Each bump feeds its own rail's M9 strap over a 12 um pad, and its whole
current leaves the pad through that strap and the one or two M8 straps that
cross under it. With the bumps twice as far apart, each one carries four
times the current over twice the path, so the drop near the pads grows
fastest. On release-05's layout with the 61.44 um map, sign-off gave (run
top-pdn-02)::

   FAIL  ir           0 of 2 items passed, 949 s
         fail drop/VDD: 3.5001 % (at most 2.25), 24.5 mV at _10269_ (10.395, 116.91)
         fail drop/VSS: 3.7494 % (at most 2.25), 26.2 mV at g_lane[1].u_lane (124.651, 104.758)

Since the drop follows the sheet resistance of the path from a bump to the
farthest cell, doubling the pitch asks for straps twice as wide, 3.2 um.
The kit stops at 2 um on both layers: M8 has MAXWIDTH 2.0 in the technology
LEF, and the rule deck's M8.W.5 and M9.W.5 give 2 um as the maximum width.
Straps of 1 um or more need 1 um of spacing. Width alone was therefore not
enough, and the straps had to come closer as well. M8 and M9 carry no signal
(the routing stops at M7), so neither costs a track.

Trials in the flow's own analysis
---------------------------------

Each grid was built by the PDN stage from release-05's floorplan, and
``analyze_power_grid`` took the six lanes at 36.9 mW each as the only loads,
M8 and M9 at 0.01 per um as sign-off takes them, and the bump sources
printed from that grid (run top-pdn-01). It treats the lanes' pins as
joined, so it reads lower than sign-off, but it ranks grids in a minute
each. Every grid built without a warning.

.. list-table:: Top drop with the lanes alone (run top-pdn-01)
   :header-rows: 1

   * - M8 width / pitch, um
     - M9 width / pitch, um
     - bumps, um
     - VDD
     - VSS
   * - 1.6 / 10.24
     - 1.6 / 30.72
     - 30.72
     - 0.45%
     - 0.50%
   * - 1.6 / 10.24
     - 1.6 / 30.72
     - 61.44
     - 1.78%
     - 1.75%
   * - 2.0 / 10.24
     - 2.0 / 30.72
     - 61.44
     - 1.46%
     - 1.44%
   * - 2.0 / 10.24
     - 2.0 / 7.68
     - 61.44
     - 1.12%
     - 1.09%
   * - 2.0 / 6.144
     - 2.0 / 30.72
     - 61.44
     - 1.12%
     - 1.09%
   * - 2.0 / 7.68
     - 2.0 / 7.68
     - 61.44
     - 0.95%
     - 0.93%
   * - 2.0 / 6.144
     - 2.0 / 7.68
     - 61.44
     - 0.82%
     - 0.82%
   * - 1.5 / 5.12
     - 2.0 / 6.144
     - 61.44
     - 0.81%
     - 0.82%
   * - 2.0 / 6.144
     - 2.0 / 6.144
     - 61.44
     - 0.76%
     - 0.77%

The 2 um straps gain about a fifth. Closer straps gain more, and as much
on M8 as on M9. A pitch of 6.144 um is the closest that a 2 um pair with 1 um spacing
allows while it still divides the 61.44 um bump pitch, which the bump
generator needs. We kept the last row.

Change
------

Both layers now have 2 um straps 1.072 um apart, a VDD and VSS pair every
6.144 um, where M8 had 1.6 um straps every 10.24 um and M9 every 30.72 um.
The widths, spacings and pitches are power grid settings of the top now.
The bump generator defaults to 61.44 um and printed 12 by 6 sites, 36 bumps
and 462 feed points per rail, each bump still a 12 um pad on its own rail's
M9 strap. A rail's nearest bump of its own stands 86.9 um away on the
diagonal.

Result
------

``signoff run signoff/tok_array.toml -j 4 --only ir`` on the rebuilt top
(run top-pdn-03)::

   PASS  ir           2 of 2 items passed, 1076 s
         drop/VDD 1.8386 % (at most 2.25), 12.9 mV at g_lane[4].u_lane (463.147, 36.11)
         drop/VSS 2.0727 % (at most 2.25), 14.5 mV at g_lane[1].u_lane (124.651, 104.758)

``scripts/ir_sum.py``, as ``make check-ir-sum`` runs it, on a tree that
links in that report, the rebuilt DEF and release-05's lane report::

   tok_lane    0.297 %
   tok_array   2.073 %
   sum         2.369 %  (limit 3.00 %)
   IR sum: pass

.. list-table::
   :header-rows: 1

   * - figure
     - release-05
     - top-pdn-02
     - top-pdn-03 and 04
   * - bump checkerboard
     - 30.72 um
     - 61.44 um
     - 61.44 um
   * - M8 straps
     - 1.6 um every 10.24 um
     - 1.6 um every 10.24 um
     - 2.0 um every 6.144 um
   * - M9 straps
     - 1.6 um every 30.72 um
     - 1.6 um every 30.72 um
     - 2.0 um every 6.144 um
   * - top drop, VDD
     - 1.949%
     - 3.500%
     - 1.839%
   * - top drop, VSS
     - 2.144%
     - 3.749%
     - 2.073%
   * - lane and top added (``ir_sum.py``)
     - 2.441%
     - 4.046%
     - 2.369%
   * - sign-off setup SS / hold FF
     - +164.5 / +7.6 ps
     - release-05's layout
     - +133.0 / +6.4 ps
   * - flow's final report, setup SS / hold FF
     - +152.3 / +9.9 ps
     - release-05's layout
     - +122.8 / +5.0 ps
   * - placed cells
     - 40,324
     - release-05's layout
     - 38,960

The worst nodes are the same lane pins as before. Sign-off's grid, routing,
slack and electrical checks pass on the rebuilt top (run top-pdn-04), with
0 router rule violations and no supply shape cut off. The flow's own router
report is empty.

``signoff run signoff/tok_array.toml -j 4 --only drc`` on the rebuilt top
(run top-pdn-05) leaves only the open M4.W.3 item, on the lanes' RAMs, and
``make check-drc-rams`` on its markers finds none elsewhere::

   OPEN  drc          3 of 4 items passed, 3791 s
         fail rule/M4.W.3: 6266 of 'M4 vertical width may not be an even integer multiple ...
         note: the deck ran on 456 of the die's 2277 windows; --seed draws others
   M4.W.3: 6266 markers, 6266 over a RAM of a lane (6 lanes, 9 RAMs each), 0 elsewhere

No rule of M8, V8 or M9 has a marker in those windows. The markers that
sign-off does not judge, in rules that stock blocks break too, rose from
391,556 to 529,489, nearly all in V7.M8.AUX.2 (128,370 to 265,517), since
each new M8 strap adds a row of V7 arrays on the M7 straps.

.. list-table:: DRC of the top, same 456 windows
   :header-rows: 1

   * - rule
     - release-05
     - top-pdn-05
   * - M4.W.3 (open item, over RAMs)
     - 6,717
     - 6,266
   * - V7.M8.AUX.2 (not judged)
     - 128,370
     - 265,517
   * - M8, V8 and M9 rules
     - 0
     - 0

Timing moved, but not because of the grid alone. Global placement read a
slightly different routing estimate from its first iteration, and
release-05 was built with eight threads where this rebuild used four, so
the two cannot be told apart here. The worst setup path is now from
``u_off_merge.age_q[32]`` to a slot clock gate of lane 0, and the worst hold
path at FF enters at ``in0_tuser[4]``.

Not checked
-----------

The deck ran on a fifth of the die's windows, so the grid's DRC outside
them is unchecked. The top's hand-off views were not written again, so the
abstract's M8 and M9 pins are still those of release-05. LVS, flat timing
and the whole sign-off run were not run on the rebuilt top, and sign-off's
power figure was read only from the IR logs (0.243 W). The feed model stays
a 12 um pad on one strap, and a larger pad at this pitch was not tried on
the new mesh.
