Lane pin windows closed beside each pin
=======================================

Sign-off's DRC of the top in release-03 left 4 markers of rule M4.S.2
(36 nm against 40 nm) at the west lanes' edge, x 11.905 um, y 101.29 and
222.54 um::

   M4.S.2: 4 markers in 456 of 2,277 windows

The top's router had put small M4 end patches on the track beside an input
pin, ending 1 nm inside the lane. On that same track the lane has its own M4
via enclosure 37 nm in from its edge (x 0.037 to 0.083 um in lane
coordinates). The lane's abstract closes every layer over the whole lane and
then opens a window around each signal pin, 0.08 um beyond the pin on each
side, which also opens the tracks beside it; the via inside is not in the
abstract. The nets were ``_07134_`` at lane 2 and ``_07336_`` at lane 1.

Change
------

``flow/lane/open_pins.py`` now closes each track beside a pin inside its
window with a bar one wire wide (705 bars), taking the layers' pitch and
width from the technology LEF. The pin's own track stays open, and the
array's wires on it keep the minimum spacing to the bars. The lane's layout
is unchanged, only its abstract.

Trials
------

Each trial routed the top from its floorplan on the layout of release-03's
lane, in a scratch build. The conflicts were counted by a probe that is not
kept (top shapes closer than 40 nm end to end, or under side spacing, to lane
metal of another net): 2 sites before, 0 after.

.. list-table::
   :header-rows: 1

   * - figure
     - old abstract, seed 1 (release-03)
     - old abstract, seed 2
     - bars, seed 1
     - bars, seed 2
   * - router violations
     - 0
     - 0
     - 0
     - 1,417, stage failed
   * - detailed route, wall time
     - 55 s
     - 77 s
     - 715 s
     - 1,053 s
   * - conflicts with lane metal
     - 2 sites
     -
     - 0
     -
   * - setup at SS / hold at FF, flow's final report
     - +143.4 / +16.2 ps
     - +111.2 / +16.0 ps
     - +79.3 / +16.9 ps
     -

A second variant, which kept only the lane's real metal near its edge
obstructed inside the windows (611 shapes), also routed at seed 1 (0
violations, 1,666 s) and failed at seed 2 (967). Keeping the lane's own metal
0.1 um inside its edge instead failed the lane's own detailed route with 852
violations. The bars are taken. The router converges much more slowly with
them, the extra violations at seed 2 standing at the west strip beside
lane 1's north-west corner, where the ``in1`` and ``in5`` streams meet; this
is a weakness of the fix and is listed. No sign-off DRC was run on the
trials; the closing run gives the figure.
