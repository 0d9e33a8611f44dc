Top detailed route and first whole sign-off
===========================================

The top was rebuilt from its floorplan on the lane views handed off after
the lane got its pin windows. Detailed routing now closes with no violation
and no antenna fault, the GDS is merged with the lane's own layout, and the
first whole sign-off run of the top has been made.

Cause
-----

The first route on the hand-off abstract ended with 19,729 violations,
where the previous abstract had left 299. Nearly all of them sat on the
lanes' west and east edges (16,048 west, 3,211 east). The largest groups
were end-of-line keep-out faults (5,804 on M6 and 2,170 on M7) and cut
shorts on V6 (1,938).

There were two faults. The windows let the router drop vias from M7 onto
the M6 edge pins, and since a window is only 0.119 um deep, all those vias
stacked in the one M7 track above it. The windows also clear each pin by
only 0.05 um. The abstract's obstruction counts as wide metal, and M4 to M6
need 0.072 um next to wide metal, so every wire that reached a pin broke
spacing to the window's sides (and the same held for the south M5 pins).

Fix
---

The floorplan keeps M7 off a strip 0.2 um either side of each lane's west
and east edges (``LANE_EDGE_M7_KEEPOFF``), so that each edge pin is entered
on its own layer. With that alone the route still held 2,000 to 3,000
markers, nearly all spacing to the window sides. We then rebuilt the
abstract's windows with a 0.08 um clearance in a copy of the hand-off LEF
(build/tok_array/trial_views, made by ``open_pins.py --clearance 0.08`` from the
closed abstract, which it reproduces exactly at 0.05 um). The top routed
clean on that copy.

.. list-table:: Detailed route
   :header-rows: 1

   * - abstract
     - M7 over lane edges
     - violations
   * - windows at 0.05 um
     - open
     - 19,729
   * - windows at 0.05 um
     - kept off
     - 2,160 to 2,975 (stopped)
   * - windows at 0.08 um
     - kept off
     - 0

The layout in build/tok_array is the one routed on the 0.08 um copy. The
hand-off LEF still has 0.05 um windows, and sign-off holds the wires to it,
so the routing check fails until the lane hands off the wider windows.

The GDS merge marks the cells that the DEF reader drew as ghosts and skips
the lane's own copies of cells and vias, which share their names with the
top's. Reading them into the filled cells would draw every shape twice.
The feed points for ``ir`` now spread each bump over a 12 um pad along its
M9 strap (13 points at 1 um), one bump per crossing of a rail's M8 and M9
straps, 30.72 um apart per rail. Note that VDD and VSS bumps then stand
4.5 um apart, which a real bump map would stagger.

Results
-------

.. list-table:: Timing at sign-off, worst slack (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - 97.7
     - 22.8
   * - func
     - TT
     - 243.6
     - 13.6
   * - func
     - FF
     - 323.8
     - 4.8
   * - shift
     - SS
     - 1764.8
     - 22.8
   * - shift
     - TT
     - 1859.7
     - 13.6
   * - shift
     - FF
     - 1910.7
     - 4.8

.. list-table:: Layout
   :header-rows: 1

   * - figure
     - value
   * - static drop (ir)
     - 1.08% VDD, 0.96% VSS, against 2.25%
   * - global route overflow
     - 0 edges after repair (tightest gcell 117%)
   * - router violations
     - 0, no antenna fault
   * - keep-out
     - no cell and no M1-M5 wire (``flow/top/check_keepout.py``)
   * - cell area in the band
     - 3,502 um2 in 31,400 um2 (11.2%, without fill and taps)
   * - design area
     - 120,193 um2, 54% of the core

The keep-out check was seen to fail on a copy of the routed DEF with one
inverter moved into the keep-out and one M3 wire across it (1 cell, 1 wire).

The sign-off run passed lock, size, design, placement, grid, bench,
parasitics, slack, corners, macros, coverage, gatesim, power, lvs and ir.
It failed structure (streams 6 and 7 unused at six lanes), crossings (the
ring reset into the lanes has no entry), electrical (1,197 unbuffered
ports), equiv and rtl (the lanes' ``scan_in`` pins, stitched after
synthesis), routing (the abstract above) and mutants (a stale pending row).
Each is in the pending list with its figure.

Not checked
-----------

The timing audit behind sdc, exceptions, constrained and clocks did not end
within its 60 minutes at the SS corner of func, so those four checks ended
in ERROR. They need a rerun with ``--only`` and a larger ``patience``. The
drc, levels and record results of the run were not in when this record was
written.
The levels check stays open until the lane's own whole run passes on the
current GDS. The failing groups were not rerun with ``--only``.
