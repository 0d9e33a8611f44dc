Top whole sign-off runs on the rebuilt array
============================================

Two whole runs of ``signoff run signoff/tok_array.toml -j 12`` followed the
rebuild of run record *Top rebuilt: six streams, port buffers, scan behind
the lanes, routed hold*. The lane's run signoff-lane-05
(SIGNOFF PASS) stood under ``build/signoff/tok_lane`` for the levels check.

signoff-top-02: the drop at the lanes
-------------------------------------

On the layout of top-route-07 (commit c7c5c01). Every check that ended
before the run was stopped passed (lock, size, structure, design, crossings,
bench, placement, equiv, rtl, coverage, parasitics, electrical, slack,
corners, grid, gatesim, macros, power, mutants, lvs, routing) except ir::

   FAIL  ir           0 of 2 items passed, 2006 s
         fail drop/VDD: 3.3343 % (at most 2.25), 23.3 mV at g_lane[4].u_lane (463.147, 36.11)
         fail drop/VSS: 3.2409 % (at most 2.25), 22.7 mV at g_lane[4].u_lane (463.147, 35.83)

The first whole run (signoff-top-01) had read 1.08%. The six lanes draw
211 mW of the array's 234 mW, and the solver's segment currents showed no
current along M9 (each bump sits on an M8/M9 crossing) but up to 5.2 mA along
the 1.6 um M8 straps and 5.8 mA along the 0.544 um M7 straps: the lanes'
current runs up to 15 um along M7 and up to 15 um along M8 to the nearest
bump. M7 may be no wider than 0.544 um (the technology's width table) and
M8 no wider than 2 um, so the fix is more M8 straps: M8 now runs 10.24 um
apart instead of 30.72, which shortens both runs to about 5 um, and the bump
list keeps one bump row on every third M8 strap, so the bumps stay 30.72 um
apart per rail. M7, whose landings on the lanes are the feed points of the
lane's own sign-off, is unchanged. The run was stopped once its ir result was
in, to start the next on the new grid.

signoff-top-03: the layout of commit 5bbf010
--------------------------------------------

``--record`` was given, so the run wrote the array's rows of
``runs/signoff.csv``. The run took 76 minutes; the timing audit, which had
run out of its hour in signoff-top-01, ended after 70 minutes with
``patience = 3``.

::

   SIGNOFF FAIL tok_array (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

   FAIL  drc          3 of 4 items passed, 4233 s
         fail rule/M4.W.3: 7274 of 'M4 vertical width may not be an even integer multiple of its minimum width'
              at (669.07, 137.52) in tok_array, (669.29, 137.52) in tok_array, (670.15, 137.52) in tok_array and 7271 more; stock blocks have none
   PASS  ir           2 of 2 items passed, 1648 s
   PASS  levels       1 of 1 items passed, 0 s

.. list-table:: Figures of signoff-top-03
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func
     - SS +136.2 ps, TT +282.1 ps, FF +350.2 ps
   * - hold slack, func and shift
     - SS +43.6 ps, TT +27.6 ps, FF +16.2 ps
   * - setup slack, shift
     - SS +1,733.4 ps
   * - clock skew, slew, latency
     - 34.6 ps, 27.0 ps, 505.9 ps
   * - static IR drop
     - VDD 2.14%, VSS 2.21% (limit 2.25%)
   * - static IR drop with the lane's, rail by rail
     - VDD 2.83% (2.14% + 0.686%), VSS 2.72% (2.21% + 0.507%), against 3%
   * - power (TT)
     - 233.7 mW, 211.0 mW of it the six lanes
   * - utilization
     - 53.9%
   * - coverage
     - 100% of lines, 99.8% of branches
   * - mutants caught
     - 93.3% (28 of 30), 90% in control logic (18 of 20)
   * - router violations, LVS
     - 0, pass (the lanes traced to their pins)

The lane's drops (VDD 0.686%, VSS 0.507%) are those of its runs
signoff-lane-05 and signoff-lane-06, and each rail is added to the same
rail of the top. ``make check-ir-sum`` adds the worst rail of each level
instead, the lane's VDD and the top's VSS, and reads 2.90%. That sum mixes
two rails, so it is only a bound above the two rail sums.

The M4.W.3 markers
------------------

All 7,274 markers lie inside the outline of a RAM within a lane
(``scripts/drc_ram_markers.py``, run by ``make check-drc-rams``)::

   M4.W.3: 7274 markers, 7274 over a RAM of a lane (6 lanes, 9 RAMs each), 0 elsewhere

Each is the M4 enclosure (0.216 x 0.096 um) of a ``via4_5`` of the lane's
RAM grid, which lands on a RAM's M4 supply bar. The RAMs have no layout, so
they are empty cells of the lane's GDS. Where the lane is checked alone,
sign-off's DRC takes each RAM as its LEF pins ("black boxes with no layout,
taken as their LEF pins") and the same vias pass (signoff-lane-05). At the
array, the RAMs sit inside the lane's GDS and are not taken as their pins,
so each enclosure stands alone at 4 times the M4 minimum width. The script
was seen to fail on a copy of the markers with one marker moved outside the
RAMs, and on a line that it cannot read.

A trial ``signoff run --only drc`` on a copy of the configuration whose
RAM ``[[macro]]`` entries also named the RAMs' LEFs (they are already in
the platform's LEF list) found the same 276 M4.W.3 markers in the first 107
of its windows as signoff-top-03 had found in them, and was stopped there.
The item is therefore listed in ``signoff/pending`` with a reason that
starts with 'tool:', and ``make check-drc-rams`` stands in for it. The
layout was not changed to hide the markers: the vias are the lane's RAM
grid, which its own drop figure needs.

signoff-top-04: the same layout with the item listed
-----------------------------------------------------

A whole run at commit 187f8ab (``-j 14``, 86 minutes), on the same stage
databases (the rebuild on the changed constraint files gave identical
``.odb`` files) and the GDS merged without time stamps, after the lane's
run signoff-lane-06::

   OPEN  drc          3 of 4 items passed, 4232 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN tok_array (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults

Not done
--------

A stand-in layout for the RAMs (their LEF pins drawn into the RAM cells of
the lane's GDS) would let the array's DRC see the pins, but it would put
drawn metal into cells whose layout belongs to the RAM's maker, and it was
not tried.
