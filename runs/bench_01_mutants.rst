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
