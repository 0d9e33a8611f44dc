RTL freeze
==========

The RTL is frozen at commit 82b0d5e ("Declare only the lane streams that have
a lane"), the last commit that changed ``rtl/``. From here on an RTL change
needs a reason from a report, a review or a failing test, named in its commit
and in this folder.

What the freeze rests on
------------------------

* The lane's whole sign-off run, signoff-lane-05: SIGNOFF PASS (runs record
  lane_05_whole_pass). The lane's RTL files have not changed since the lane
  was built.
* The top's whole sign-off runs on the frozen RTL (runs records
  top_04_ports_scan_hold and top_05_whole_runs). Their RTL-facing checks
  passed: design, structure, bench, coverage, equiv, rtl, crossings,
  gatesim and mutants.
* The project's own checks on the routed netlists (runs record
  checks_03_final_netlists): flat timing across the hierarchy at SS and FF in
  both modes, the scan shift of all nine lane chains, and the four-state
  runs of both levels, RTL and gates, in three reset orders.
* Coverage from the benches: lane 100% of lines and 99.7% of branches, top
  100% and 99.8% (sign-off's coverage check). CI runs the coverage check
  on both levels from this commit on.

RTL changes of the first full pass
----------------------------------

Each change, with the report line that called for it:

.. list-table::
   :header-rows: 1

   * - change
     - report line
     - record
   * - F-1 to F-6 (skid handshake, ring reset timing, fanout of
       ``head_select`` and ``go``, adoption register, ring head reset)
     - bench and four-state failures quoted in the record
     - rtl_faults, checks_01_scan_fourstate
   * - the second review's cases R2-1 to R2-6
     - the directed tests in the design review's table
     - design review (second review)
   * - F-7: lane streams only for existing lanes
     - ``structure: constant_output in6_tready, in7_tready``;
       ``unread_input: 644 inputs`` (signoff-top-01)
     - top_04_ports_scan_hold

Known weaknesses carried past the freeze
----------------------------------------

* The uncontended latency is 24 cycles, exactly the limit.
* Two mutants survive at each level (runs record bench_01_mutants).
* The input stages' hold padding: about 10,000 hold buffers, because the
  stream inputs have a hold budget of 0 against the mean clock arrival and
  the input stages are clocked after it (runs record top_04_ports_scan_hold).
  This is a layout matter and needs no RTL change.
