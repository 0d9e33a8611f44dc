RTL freeze
==========

The RTL is frozen at commit 82b0d5e ("Declare only the lane streams that have
a lane"), the last commit that changed ``rtl/``. From here on an RTL change
needs a reason from a report, a review or a failing test, named in its commit
and in this folder.

What the freeze rests on
------------------------

* The lane's whole sign-off run, signoff-lane-05: SIGNOFF PASS (run record
  *Lane whole sign-off: SIGNOFF PASS*). The lane's RTL files have not
  changed since the lane was built.
* The top's whole sign-off runs on the frozen RTL (run records *Top rebuilt:
  six streams, port buffers, scan behind the lanes, routed hold* and *Top
  whole sign-off runs on the rebuilt array*). Their RTL-facing checks
  passed: design, structure, bench, coverage, equiv, rtl, crossings,
  gatesim and mutants.
* The project's own checks on the routed netlists (run record *Own checks
  on the routed netlists of both levels*): flat timing across the hierarchy
  at SS and FF in both modes, the scan shift of all nine lane chains, and the
  four-state runs of both levels, RTL and gates, in three reset orders.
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
     - *RTL faults found by the benches*, *Scan shift and four-state checks,
       first run*
   * - F-7 (lane streams only for existing lanes)
     - ``structure: constant_output in6_tready, in7_tready`` and
       ``unread_input: 644 inputs`` (signoff-top-01)
     - *Top rebuilt: six streams, port buffers, scan behind the lanes,
       routed hold*

The second review's fixes (R2-1 to R2-6) are not changes of this pass. They
were in the first RTL (commit dbbfb42), and each is covered by the test
named in its row of *SPLIT_PART tokenizer array: design review*, section
"Second review of the plan".

Known weaknesses carried past the freeze
----------------------------------------

* The uncontended latency is 24 cycles, exactly the limit.
* Mutants survive at each level, one in each draw of the lane and two in
  each draw of the top (run record *Surviving mutants*).
* The input stages carry about 10,000 hold buffers, because the stream
  inputs have a hold budget of 0 against the mean clock arrival and the
  input stages are clocked after it (run record *Top rebuilt: six streams,
  port buffers, scan behind the lanes, routed hold*). This is a layout
  matter and needs no RTL change.
