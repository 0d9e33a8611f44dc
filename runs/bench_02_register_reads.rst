Register reads: the bits that a row does not list
==================================================

The interface specification ("Lane registers") says that bits a register's
row does not list are not stored and read 0, and "Top registers" says the
same of ``LANES`` bits 15:4. Neither bench checked it: every read of a
high-water mark compared bits 7:0 only, so a lane whose ``IN_LEVEL_MAX``
read returned ``{8'd1, copy_in_max}`` instead of ``{8'd0, copy_in_max}``
passed every run of both benches and of CI.

The benches' own files (``tb_array``, ``tb_lane`` and their common agent)
stay as they are. ``tok_tb_read_bits`` is a checker of its own, and
``tb_array_checked`` and ``tb_lane_checked`` run each bench with it
attached to the ports of the bench's ring agent. It keeps the words taken
at ``ring_in`` and, for each data word at ``ring_out`` that answers a read
with status done, looks up the request's hop and register and fails the run
if a bit outside the register's row is set. It also fails a run in which it
judged no answer, since every run reads registers. Every configuration's
bench and ``make check-bench-extra`` take the checked tops.

A first form bound the checker into the ring agent; sign-off's design check
refused it (``bench/inside``, a ``bind`` counts as reaching inside the
design), so the checked tops instantiate the bench and the checker side by
side instead.

Runs
----

bench-regs-01 ran the simulator (four-state, without timing) on ECO 3's
RTL, on release 1.2's RTL (``tb_lane``) and on three faulty inputs, each
one line changed:

* ``IN_LEVEL_MAX`` read as ``{8'd1, copy_in_max}`` (``tok_lane_regs``);
* ``LANES`` read as ``16'(LANES) | 16'h0100`` (``tok_top_regs``);
* the checker given one node too many, so that it is out of step with the
  ring (the checked lane bench's copy only).

bench-regs-02 built sign-off's own bench binary (its Verilator command
from ``signoff run --only design,bench``, the checked array bench) on ECO
3's RTL and on the first two faulty copies, and ran all twelve of sign-off's
array runs on each.

.. list-table::
   :header-rows: 1

   * - RTL
     - runs
     - result
   * - ECO 3's, unchanged
     - all twelve array runs (bench-regs-02); ``ring`` (bench-regs-01)
     - every run passes
   * - release 1.2's lane, unchanged
     - ``tb_lane +test=commit`` (bench-regs-01)
     - passes
   * - ``IN_LEVEL_MAX`` with bit 8 set
     - the twelve array runs (bench-regs-02); ``ring`` (bench-regs-01)
     - ``workload``, ``ring``, ``pressure`` and ``kept_bytes`` fail
       ("lane register 12 read at hop 1 answered 0104: bits outside 00ff
       must read 0"); the other eight do not read ``IN_LEVEL_MAX`` and pass
   * - the same, release 1.2's lane
     - ``tb_lane +test=commit`` (bench-regs-01)
     - fails at the first ``IN_LEVEL_MAX`` read (0100)
   * - ``LANES`` with bit 8 set
     - the twelve array runs (bench-regs-02); ``ring`` (bench-regs-01)
     - ``ring`` fails ("top register 1 read at hop 0 answered 0106"); the
       discovery read that learns the ring's length is left to the agent,
       which reads only bits 3:0, and the other runs do not read ``LANES``
       again
   * - the checker one node out of step
     - ``tb_lane +test=commit`` (bench-regs-01)
     - fails: "no register read was checked for unlisted bits"

Sign-off's function checks (design, bench, coverage, mutants) of the lane
and the array, each with and without its ECOs, were then run with the
checked tops (function-regs-01, ``make ci-function ci-bench-extra`` at
commit d56086c). Every bench run passes but release 1.2's array's
``kept_bytes``, which ``signoff/pending`` lists, and ``kept_pair`` passes in
``make check-bench-extra``. Coverage and the mutant counts are the same as
before: the array with ECO 3 covers 100% of lines and 99.8% of branches and
catches 28 of 30 and 19 of 20 mutants (survivors 19, 22 and 107), the lane
with ECO 1 100% and 99.7% and 30 of 30 and 19 of 20 (survivor 105). Neither
draw holds a mutant of the read data's unlisted bits (both runs' mutant
lists read), so the counts could not move.
