Hold of the top's inputs against any register near the mean
============================================================

The port budgets of the top count from the register nearest the mean
``clk`` arrival, and a chip's timer may take another register near the
mean as its reference. ``make check-handoff`` ties the budgets to the
register near the mean (within 5 ps, at SS or FF) that comes earliest at
FF, and asks the stream inputs for +5 ps of hold there. Release-06 kept
+6.4 ps against the SDC's register but only +4.4 ps against that one
(``in0_tuser[43]`` into ``g_stream[0].u_in_stage.lane_tuser[43]``).

Cause
-----

Nothing in the flow aimed at that margin. The routed hold repair works to
``ROUTED_HOLD_MARGIN`` (5 ps) against the register that its own timer
finds nearest the mean, and the earliest register inside the window came
2.0 ps earlier than that at FF. Every stream input whose hold was within
2 ps of the repair's aim therefore fell under +5 ps against it.

Fix
---

The routed hold repair (``flow/common/route_hold.tcl``) now takes
``PORT_HOLD_WINDOW`` = 5 ps on the inputs that ``PORT_HOLD_WINDOW_PORTS``
names: the stream inputs and the result inputs ``val_tready`` and
``off_tready``. For the repair alone it lowers their minimum input delay by
the window, against the same reference register, so they are repaired to
10 ps against it and keep 5 ps against any register up to 5 ps earlier.
The written constraints and the hand-off SDCs keep the budgets as they
are. The repair added 144 hold cells in the trial top-land-03 (44 in
release-06), all on these inputs' paths.

``make check-handoff`` now reports the result inputs as well, and holds
them to the same margin. When no register lies within 5 ps of the mean
at a corner, which happened in top-land-03 (the port registers' gates sit
ahead of the mean and the merges after it, and the mean at SS fell
between them), the check takes the register nearest the mean at that
corner, as a timer does, in place of stopping.

Result
------

.. list-table:: Worst input hold at FF, read back from the hand-off views, ps
   :header-rows: 1

   * - inputs, reference register
     - release-06
     - top-land-03
   * - stream, the SDC's register
     - +6.4
     - +9.7
   * - stream, earliest register near the mean
     - +4.4
     - +9.7
   * - ``val_tready``, the SDC's register
     - +11.7
     - +14.8
   * - ``val_tready``, earliest register near the mean
     - +9.7
     - +14.8

On release-05's layout ``val_tready`` read +3.6 ps against such a
register (run handoff-04). The closing run's figures are in the record
*Closing run release-07*. With ``--margin 12`` the check printed
``under the margin of 12.0 ps`` for the stream inputs and ended with
``hand-off read-back: FAIL``.

Not checked
-----------

The window is not applied in the tree stage's hold repair, which keeps
its margin of 10 ps against the SDC's register. Setup on these inputs
was not compared path by path; the worst setup of the top in the trial
stayed on the offset merge.
