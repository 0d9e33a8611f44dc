Closing run
===========

Run release-04 rebuilt both levels of commit d48b4b5 from a clean checkout
with ``make signoff SIGNOFF_ARGS=--record`` (``THREADS=8``,
``RELEASE_JOBS=13``): synthesis, both flows to GDS with the hand-off views,
the whole sign-off of the lane and then of the top, and the project's own
checks. A first start at commit 43b92fd was stopped in the lane's flow to
take in the port-register clocking and hold cells, and the build folder was
emptied before the second start. The run took from 20:52 to 22:46.

Lane
----

::

   PASS  drc          3 of 3 items passed, 1050 s
   PASS  ir           2 of 2 items passed, 1195 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tok_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +160.1 ps at SS and hold +12.0 ps at FF, power 36.9 mW at TT, drop
0.297% (VDD) and 0.273% (VSS), outline 18,603 um2 against the goal of
18,700, coverage 100% and 99.7%, mutants 30 of 30 and 19 of 20. The lane's
setup fell from +223.7 ps (release-02) with the new placement that both
modes in every stage give (run record *scan_en timed in shift mode at every
stage*).

Top
---

::

   FAIL  electrical   7 of 13 items passed, 307 s
           fail slew/func/SS: 24 pins over; worst rebuffer6717/A 0.492 ns (at most 0.32), rebuffer6473/A 0.4898 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 312 s
   PASS  ir           2 of 2 items passed, 1585 s
   PASS  routing      6 of 6 items passed, 2030 s
           fail rule/M4.W.3: 6529 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
   PASS  clocks       16 of 16 items passed, 4286 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL tok_array (not signed off): 27 passed; failed: electrical; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top, release-03 against release-04
   :header-rows: 1

   * - figure
     - release-03 (153e66b)
     - release-04 (d48b4b5)
   * - setup at SS / hold at FF
     - +143.9 / +16.1 ps
     - +150.5 / +11.7 ps
   * - shift setup at SS
     - +1,728.5 ps (``scan_en`` held at 1)
     - +1,861.1 ps (``scan_en`` timed)
   * - clock insertion at the top's registers, SS
     - 505.9 ps
     - 454.5 ps
   * - port registers from the mean, SS
     - 18.7 ps
     - 43.4 ps (window 58.8)
   * - placed cells, fill and taps aside
     - 52,902
     - 45,207
   * - hold buffers and hold cells
     - 14,359
     - 7,319
   * - drop, VDD / VSS
     - 1.65% / 1.87% (bumps 4.5 um apart)
     - 1.949% / 2.144% (checkerboard)
   * - power at TT
     - 248.0 mW
     - 243.2 mW
   * - DRC M4.S.2 / M4.W.3
     - 4 / 7,348
     - 0 / 6,529
   * - pins over the slew limit at SS
     - 4 (``scan_en``)
     - 24 (setup-repair buffers)

The M4.S.2 markers are gone with the bars beside the lanes' pins. Those bars
brought the new slew misses: every one stands at the junction of the middle
channel and the channel between rows 0 and 1, beside lane 4's west pins
(x 330 to 360 um, y 60 to 80 um), on nets that the routed hold stage
rerouted. The flow's own final report showed them (23 pins), and the flow
does not stop on slew. A second slew repair on the extracted wires of the
routed top, with only the changed nets rerouted (trial top-slew-eco-01),
took the worst pin from 0.522 to 0.397 ns but left 23 pins, so it was not
kept. The item is listed in ``signoff/pending``.

The hold cells fell to half, but not to the 1,996 of trial top-hold-01. In
this run the global-route stage added 4,882 cells for 387 endpoints that
were between 3.3 and 10 ps, short only of the 10 ps margin, where the trial
added 1,463. That difference has not been read yet.

Own checks
----------

``make checks`` on the routed netlists passed every check: the scan shift of
the lane's 9 chains and the array's 9 chains (0 mismatches), four-state in
three reset orders on both levels' RTL and gates, flat timing, IR sum,
floorplan, keep-out, the Vt mix and ``check-drc-rams``::

   func   SS     setup      122.5        0.0     168.5     160.1     150.5
   func   FF     hold        11.7        0.0      18.3      12.0      11.7
   flat timing: pass
   sum         2.441 %  (limit 3.00 %)
   M4.W.3: 6529 markers, 6529 over a RAM of a lane (6 lanes, 9 RAMs each), 0 elsewhere

Every netlist and GDS of both levels has 0 SLVT instances. The routed
netlists are 97.6% RVT and 2.4% LVT by instances at both levels.

Release bars
------------

``signoff run --release`` on the lane of this run (run
release-04-lane-release) passed, the record check included::

   SIGNOFF PASS tok_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run was not made: with the electrical item failing and the
M4.W.3 item open it cannot pass, since an open item fails under the release
bars.
