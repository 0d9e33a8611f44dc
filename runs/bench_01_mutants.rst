Surviving mutants
=================

Sign-off draws two sets of mutants at each level, 30 over all modules and
20 in control logic, and numbers each mutant within its level's draw. The
counts and survivors below are those of the last whole runs, signoff-lane-06
(commit b986169) and signoff-top-04 (commit 187f8ab).

.. list-table::
   :header-rows: 1

   * - level, run
     - all modules
     - control logic
   * - lane, signoff-lane-06
     - 29 of 30 caught, survivor 29
     - 19 of 20 caught, survivor 105
   * - top, signoff-top-04
     - 28 of 30 caught, survivors 19 and 22
     - 18 of 20 caught, survivors 105 and 108

The same counts stand in signoff-lane-05 and signoff-top-03.

The work on the benches was done on mutant runs of commit d5669b1
(``signoff run --only mutants``, seed by default), which are not in the run
table. In that draw the top bench first caught 25 of 30. Two top runs were
added then, ``delims`` (the lane bench's delimiter phases on every lane at
once under long stalls) and ``pressure`` (every lane's FIFOs filled behind
stopped outputs, with a core reset inside and counter reads on every lane),
which caught mutants 8, 10 and 30 of that draw. A lane check that no record
waits 256 cycles while ``val_flush_ok`` is high caught lane mutant 27. The
two top survivors in control logic were numbered 106 and 109 in that draw.
The whole runs, on the RTL of commit 82b0d5e, number the same two changes
105 and 108.

These survive. None was answered by a change to the design.

.. list-table::
   :header-rows: 1

   * - level, set, mutant
     - change
     - why no test at the ports shows it yet
   * - top, all, 19
     - lane 0's skid valid bit not reset
     - the bit is reloaded every cycle from a transfer, and ``in_tready`` is
       low from the first reset edge, so any legal reset clears it
   * - top, all, 22
     - lane 4's input RAM read enable stuck at 1
     - the FIFO captures every read in the next cycle and never holds one, so
       the extra reads reach no output
   * - top, control, 105
     - the offset merge's spill age cleared on the inverted condition
     - needs a lane with more than eight offsets waiting, a full beat, and its
       leftover offset starved for 256 cycles, and no run makes that case yet
   * - top, control, 108
     - lane 5's counter request synchronizer inverted
     - the copy handshake keeps cycling and reads stay right. Only the copy's
       age changes, which the specification bounds only loosely.
   * - lane, all, 29
     - bit 10 of the captured ``BEATS_HI``
     - needs more than 2^26 accepted beats
   * - lane, control, 105
     - the input FIFO's all-entries-valid term stuck at 1
     - changes how early the FIFO reads ahead, not its rate or its output

Second round of tests for the survivors
---------------------------------------

The benches of commit 678bb99 add the runs ``null_runs`` (lane) and
``spill`` (top), and counter reads whose high halves come 0 to 3 idle ring
words after their low half, on every lane at both levels. Each new check was
seen to fail on a scratch copy of the RTL with the fault it aims at (for
example 394 partial value beats in the half-capacity window when partial
chunks were always allowed). In the whole runs of release-02 the lane
caught 30 of 30 and 19 of 20 in control logic, and in the CI run on commit
0c5703a the top caught 28 of 30 (2 more proved equivalent) and 19 of 20.
Lane mutant 29 is now caught by ``reset_core``, and top mutant 105 by
``spill``.

Four survive. Each was run through every bench run on its own, and no port
of either level shows it.

.. list-table::
   :header-rows: 1

   * - level, set, mutant
     - what the mutant does at the ports
   * - lane, control, 105
     - After the lane is stalled from behind, the input FIFO shows one empty
       cycle when it restarts, so ``in_tready`` rises one cycle later (cycle
       695 instead of 694 in ``counters``). Results, order, FIFO capacity and
       throughput are the same. The specification fixes no cycle-exact
       restart time.
   * - top, all, 19
     - Lane 0's skid valid bit is not reset. The input FIFO's reset copy
       lags the skid's by one cycle, so the stray write lands while the FIFO
       is still in reset and is dropped, for any reset length.
   * - top, all, 22
     - Lane 4's input RAM reads on every cycle. The prefetch captures data
       only in the cycle after a real read request, at the same address, so
       the extra reads reach no output.
   * - top, control, 108
     - Lane 5's counter request synchronizer is inverted. The handshake still
       cycles and every counter read is right, through 16 ring resets at
       varied clock phases (a scratch test that is not kept). Only the copy's
       age changes (worst 72 cycles against 97), which the specification
       bounds as a few ring cycles.
