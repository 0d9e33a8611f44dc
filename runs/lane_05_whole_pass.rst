Lane whole sign-off: SIGNOFF PASS
=================================

Run signoff-lane-05: ``signoff run signoff/tok_lane.toml -j 6``, whole, on
the lane routed at commit 46d0d04 (route-05) with its hand-off views of
commit fc3b167. The lane's RTL files (those of the lane's design file) have
not changed since that build. The pending list held no lane row. The run
took 28 minutes.

Verdict
-------

::

   SIGNOFF PASS tok_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every check that applies passed: lock, placement, grid, size, structure,
design, lvs, equiv, crossings, macros, parasitics, electrical, slack,
corners, routing, bench, coverage, rtl, power, gatesim, drc, exceptions,
constrained, clocks, sdc, ir, mutants and record. The six N/A checks have
nothing to judge at this level (no frozen start, no antenna rules in the
kit's deck, no rebuilt list, no lower level, no goal bound to a lane figure,
no fault list).

Figures
-------

.. list-table:: From the run's report
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func
     - SS +223.7 ps, TT +423.8 ps, FF +506.7 ps
   * - hold slack, func and shift
     - SS +31.7 ps, TT +20.1 ps, FF +12.0 ps
   * - setup slack, shift
     - SS +899.0 ps
   * - clock skew, clock slew
     - 29.2 ps, 27.4 ps
   * - static IR drop (east column's M7 landings)
     - 0.686% (4.80 mV), limit 0.75%
   * - power (TT, workload of the delims run)
     - 35.17 mW, 21.52 mW of it the nine RAMs
   * - DRC, router violations
     - 0, 0
   * - utilization (cells and macros in the core)
     - 63.7%
   * - coverage
     - 100% of lines, 99.7% of branches
   * - mutants caught
     - 96.7% (29 of 30), 95% in control logic (19 of 20)

The FF hold margin of 12.0 ps leaves more than the 4 to 6 ps that timing
across the hierarchy loses against a lane alone.

Not shown here
--------------

The run does not time the lane inside the array. That is the flat timing of
the array (run record *Own checks on the routed netlists of both levels*).

signoff-lane-06
---------------

The lane's GDS was merged again once the merge wrote no time stamps
(commit 47f8a7f); every stage database had come out byte for byte the same
on the changed constraint files. The whole run on that GDS, at commit
b986169 with ``-j 4``, took 46 minutes and gave the same verdict and
figures::

   SIGNOFF PASS tok_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
