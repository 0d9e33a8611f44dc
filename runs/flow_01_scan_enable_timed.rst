scan_en timed in shift mode at every stage
==========================================

Until this run both modes held ``scan_en`` by case analysis, 0 in ``func``
and 1 in ``shift``, and the flow read the functional constraints alone. No
mode timed the ``scan_en`` tree, so the flow's repairs saw no slew on it,
and with the test enable held at 1 the timer passed no clock through a clock
gate, so the gated flops' shift paths were not timed in the flow either.
Sign-off found the tree's slew afterwards: 24 pins over the 0.32 ns limit in
release-02 at the top and 4 in release-03, where the flow had read 126 ps
at the worst pin. The routed-stage repair with ``scan_en`` freed for a moment
(commit ae9c194) mended the symptom only.

Change
------

* The shift constraints of both levels no longer hold ``scan_en``. It is a
  data input with the scan ports' budget, 2.0 ns late and 0 ns early from
  the mean clock arrival, on both clocks. Each flop is timed against its own
  clock only (two false paths through the port between the clocks), because
  the clock crossing's bound would otherwise apply to a path that the tester
  times on one clock. The specification's "Scan" section gives the budget.
  ``func`` keeps case 0.
* Every stage of the flow from global placement on now times both modes:
  the functional constraints and the shift constraints each get a scene at
  every corner (``flow/common/modes.tcl``), so the placement, tree and
  routing repairs work on the ``scan_en`` tree like any other net. The
  timing views are still written in the functional mode alone.
* The routed-stage slew repair no longer frees ``scan_en`` by hand.
* Every stage's report gives the slack of all four scenes and the worst
  slew on the ``scan_en`` tree in shift.

Before and after
----------------

"Before" is the layout of release-02 (lane) and release-03 (top), timed
with the new shift constraints by a probe that is not kept; "after" is the
flow of this commit on both levels (run flow-modes-01), from the flow's own
reports. Slews are the worst on the tree's pins in shift, at either corner.

.. list-table:: tok_array
   :header-rows: 1

   * - stage
     - scan_en slew before
     - pins over 0.32 ns before
     - scan_en slew after
     - pins over after
     - shift hold at FF before / after
   * - placed
     - 359.0 ps
     - 5
     - (no tree yet)
     -
     - -7.4 / ideal clocks
   * - clock tree
     - 368.3 ps
     - 6
     - 173.9 ps
     - 0
     - -28.4 / -38.2 ps (left to the next stage in both)
   * - global route
     - 368.3 ps
     - 6
     - 174.3 ps
     - 0
     - +12.2 / +10.1 ps
   * - final, extracted
     - 338.8 ps
     - 12
     - 158.2 ps
     - 0
     - +15.4 / +15.6 ps

.. list-table:: tok_lane
   :header-rows: 1

   * - stage
     - scan_en slew before
     - scan_en slew after
     - shift hold at FF before / after
   * - placed
     - 234.2 ps
     - (no tree yet)
     - -11.2 ps / ideal clocks
   * - clock tree
     - 234.3 ps
     - 149.8 ps
     - -25.5 / +10.0 ps
   * - global route
     - 234.3 ps
     - 154.0 ps
     - -22.5 / +10.0 ps
   * - final, extracted
     - 227.9 ps
     - 148.7 ps
     - -25.5 / +6.3 ps

Before the change the lane's shift hold, timed with ``scan_en`` free, fails
by 25.5 ps: the pins next to the port see its early edge with no delay
behind it. With both modes in the flow, hold repair pads those pins, and the
tree's slew stays under half the limit at both levels.

Shift setup is far from binding (more than 6.4 ns at SS on both levels).
The functional figures moved with the new placement: the lane's final
setup at SS fell from +208.4 to +126.0 ps in the flow's report, and its
hold at FF from +12.7 to +6.3 ps, the worst on three stream input bits into
the input skid. The top's setup fell from +143.4 to +65.6 ps, on the
stream inputs into the input stage's port registers, behind the hold
buffers that those inputs carry.

Sign-off
--------

Sign-off's checks on the layouts of this flow, each an ``--only`` run:

* lane, slack and electrical (run flow-modes-01-lane): setup +141.6 ps at
  SS and hold +3.8 ps at FF in both modes, electrical 13 of 13.
* lane, sdc, constrained and exceptions: the first shift constraints gave
  ``scan_en`` an input delay on both clocks with two false paths between
  them. Sign-off failed them (``crossings/shift: clk to ring_clk: no bound on
  the paths to u_regs.beats_high[0]$_SDFFE_PP0P_/SE ... ring_clk to clk: no
  bound on the paths to rst_in_n$_DFF_P_/SE and 15017 more``, and both false
  paths "match no path in any mode"). ``scan_en`` is now timed on ``clk``
  alone, and its paths into chain 8's flops on ``ring_clk`` are bounded by
  ``set_max_delay 9850 -ignore_clock_latency``. The second run
  (flow-modes-02-lane) passed all three.
* top, slack and electrical (flow-modes-02-top): setup +66.0 ps at SS and
  hold +15.4 ps at FF in ``func``, +7.09 ns and +15.4 ps in ``shift``;
  electrical passed every item, and the pending row for the ``scan_en``
  slew failed only because nothing failed under it any more. The row is
  removed.
