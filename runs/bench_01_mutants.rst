Surviving mutants
=================

Mutant runs of commit d5669b1 (sign-off's draw, seed by default, ``--only
mutants``): the lane bench caught 29 of 30 over all modules and 19 of 20 in
control logic, the top bench 28 of 30 and 18 of 20. The top's first draw had
caught 25 of 30. Two top runs were added then, ``delims`` (the lane bench's
delimiter phases on every lane at once under long stalls) and ``pressure``
(every lane's FIFOs filled behind stopped outputs, with a core reset inside
and counter reads on every lane), which caught mutants 8, 10 and 30. A lane
check that no record waits 256 cycles while ``val_flush_ok`` is high caught
lane mutant 27.

These survive. None was answered by a change to the design.

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - why no test at the ports shows it yet
   * - top 19
     - lane 0's skid valid bit not reset
     - the bit is reloaded every cycle from a transfer, and ``in_tready`` is
       low from the first reset edge, so any legal reset clears it
   * - top 22
     - lane 4's input RAM read enable stuck at 1
     - the FIFO captures every read in the next cycle and never holds one, so
       the extra reads reach no output
   * - top 106
     - the offset merge's spill age cleared on the inverted condition
     - needs a lane with more than eight offsets waiting, a full beat, and its
       leftover offset starved for 256 cycles; no run makes that case yet
   * - top 109
     - lane 5's counter request synchronizer inverted
     - the copy handshake keeps cycling and reads stay right; only the copy's
       age changes, which the specification bounds only loosely
   * - lane 29
     - bit 10 of the captured ``BEATS_HI``
     - needs more than 2^26 accepted beats
   * - lane 105
     - the input FIFO's all-entries-valid term stuck at 1
     - changes how early the FIFO reads ahead, not its rate or its output
