Placed-level check stage
========================

The CI's flow through placement ends with a check stage
(``flow/common/check_placed.tcl``) on the placed database of each level. It
reads the SDC with the object queries made strict, runs the timer's setup
check for unconstrained endpoints, unclocked registers and loops, holds every
macro to the die, the manufacturing grid, R0 and no overlap, checks that every
supply pin is on a net of its kind and that each supply net is in one piece,
and runs the placement legality check.

It was run on the placed lane of run place-01 (commit 2a093a7) and passed, and
then on three bad inputs, each of which it failed:

.. list-table::
   :header-rows: 1

   * - bad input
     - what the stage reported
   * - the lane's SDC with a false path from ``no_such_cell/Q`` added
     - ``get_pins no_such_cell/Q matches nothing``
   * - the SDC cut down to its two clocks
     - 15,935 unconstrained endpoints
   * - the placed lane with one RAM turned MX and one cell's VDD pin disconnected
     - the macro outside the die and MX, the supply pin not on a POWER net, and
       the placement check's failure

The first CI trial on a clean checkout (commit 6171389) then failed the top on
a timing-model warning that the check had counted as a finding; the stage now
counts only the setup check's own findings, and passed the top in that trial.
The same trial proved the placed, scan-stitched lane equal to the RTL with
``scan_en`` held at 0 (registers free, nine RAMs compared at their pins), and
found that the lane's core scan ports needed their budgets named bit by bit,
since ``*`` is the only wildcard in the sign-off configuration.
