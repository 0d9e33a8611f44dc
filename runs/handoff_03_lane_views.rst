Lane hand-off views from the open extractor
==========================================

Since release 1.1 the top's hand-off parasitics come from the open
extractor with the kit's via resistances, but the lane's were still
extracted by the placer-router with vias at 0 ohm. The array's sign-off
(its ``[[macro]] tok_lane`` entry), its flow and its flat timing all read
the lane through the Liberty views written on them.

Fix
---

The rule that makes the top's hand-off SPEF now serves both levels
(``handoff_spef`` in ``flow/flow.mk``), so the lane's SPEF of every corner
comes from the open extractor on the lane's final DEF after the cut layers
take the kit's via resistances, and the SS, TT and FF Liberty views are
written on it, one corner a session, as before. The lane's SDCs are now
written per mode and corner (``tok_lane_func_ss.sdc`` and so on), each on
that corner's parasitics and with the budgets' drivers, as the top's are.
``make check-handoff`` reads the lane's views back as well, in both modes
at every corner.

Boundary arcs
-------------

Run lane-views-01 wrote the views both ways on the same routed lane (that
of release-07, whose placement and routes are release-06's): before, with
the placer-router's extraction, as release 1.1 did, and after, with the
open extractor. The figures are each arc's worst value at the smallest
input slew and load.

.. list-table:: Lane boundary arcs, before / after, ps
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - clock to ``in_tready``
     - 503.5 / 498.8
     - 347.7 / 345.6
     - 261.3 / 260.5
   * - clock to ``val_tvalid``
     - 585.4 / 586.8
     - 407.5 / 409.8
     - 308.4 / 310.6
   * - clock to ``off_tdata[45]``
     - 355.6 / 354.1
     - 252.3 / 251.9
     - 194.7 / 194.9
   * - ``in_tdata[0]`` setup / hold
     - -9.1 / 93.0 to -10.3 / 94.7
     - -27.0 / 82.9 to -28.2 / 84.3
     - -30.7 / 77.9 to -32.1 / 79.3
   * - ``val_tready`` setup / hold
     - 262.0 / 44.2 to 258.6 / 47.2
     - 162.6 / 47.2 to 159.8 / 49.6
     - 112.8 / 50.3 to 110.7 / 52.5
   * - ``clk`` insertion, min / max
     - 171.8 / 228.9 to 173.7 / 230.7
     - 129.4 / 175.6 to 131.3 / 177.4
     - 104.2 / 145.6 to 105.7 / 147.4

The vias' resistance adds about 2 ps to the lane's clock insertion at every
corner and up to 3 ps of hold requirement at its inputs. Outputs move by
2 ps either way.

Flat timing
-----------

Runs flat-10 (lane SPEF as before) and flat-11 (as after) timed the array
of the trial top-land-03 flat, with the lane's routed netlist, both with
``make check-flat-timing``.

.. list-table:: Array, flat, before / after, ps
   :header-rows: 1

   * - figure
     - func SS
     - func FF
   * - worst setup, flat
     - +120.4 / +123.8
     - +344.4 / +344.1
   * - worst hold, flat
     - +34.3 / +32.1
     - +1.9 / +3.9
   * - worst setup across a lane boundary
     - +188.6 / +191.5
     - +526.2 / +527.5
   * - worst hold across a lane boundary
     - +59.1 / +55.8
     - +8.4 / +8.2

The worst boundary paths are the same in both: ``off_tdata[43]`` of lane 0
into the offset merge for setup at SS, and ``scan_in[4]`` into lane 0's
field register for hold at FF.

Read-back
---------

The lane's views read back in the open timer with their own SDCs
(``make check-handoff`` on the layout of release-07) against the lane's
sign-off in the closing run release-07:

.. list-table:: Lane, worst ``clk`` slack, func, ps
   :header-rows: 1

   * - corner
     - read-back setup / hold
     - sign-off setup / hold
   * - SS
     - +160.1 / +36.7
     - +160.1 / +36.7
   * - TT
     - +421.4 / +23.2
     - +422.2 / +23.2
   * - FF
     - +502.0 / +12.0
     - +502.2 / +12.0

Shift mode read the same hold and +7,094.4 to +7,517.3 ps of setup, and
``ring_clk`` met at every corner.

Not checked
-----------

Only the arcs named above were compared one by one. The Liberty views were
not read into a chip-level run.
