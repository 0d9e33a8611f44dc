Scan shift and four-state checks, first run
===========================================

We ran the new scan and four-state checks on the lane placed from the
synthesis of commit dbbfb42 (tree at 2d2f620), with ``make -k checks`` and the
placed databases held as they were (``-o``). The netlist comes from the
placed database through the router, and the simulations run in four states
from X with the kit's cell models and no timing. Each run takes a few
seconds.

Scan shift
----------

Every chain shifts the pattern and gives it back after exactly its length,
inverted once per flop (the chain lengths are even, except 1835 and 207).

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - bits compared
     - mismatches
   * - 0, 1, 3, 4, 6
     - ``clk``
     - 1834
     - 1845
     - 0
   * - 2, 5, 7
     - ``clk``
     - 1835
     - 1844
     - 0
   * - 8
     - ``ring_clk``
     - 207
     - 3472
     - 0

The check was run twice on broken copies of the netlist made with
``tb/scan/break_chain.py`` and failed both times, as it should:

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - result
   * - ``--cut 5000``
     - SI of ``u_in_fifo.g_side[97].row_data[6]`` tied low
     - chain 1 fails, 918 of 1845 bits wrong
   * - ``--swap 100 9000``
     - SI nets of two flops on chains 2 and 4 exchanged
     - chain 2 fails with 920 wrong bits, chain 4 with 1371

Four-state runs
---------------

Each bench starts from X, holds both resets low for exactly four edges of
their clocks, configures one lane (two at the top) over the ring, sends 40 to
60 random beats and reads a few registers back. Control outputs are checked
at every edge after both resets. Data outputs are checked while their valid
is high, within ``tkeep`` or ``val_tbytes``, because bytes outside are null
bytes of the stream. We run three reset orders: both together, the core reset
first and the ring reset first.

.. list-table::
   :header-rows: 1

   * - bench
     - together
     - core first
     - ring first
   * - lane RTL
     - pass
     - fail
     - pass
   * - lane netlist
     - pass
     - fail
     - fail
   * - array RTL (``LANES`` = 8)
     - fail
     - fail
     - pass

All failures have the same cause. The lane's active configuration has no
reset and is cleared only by adopting the zero set that a ring reset
presents. When the core reset ends before that set reaches the matcher
entry, ``adopt_q`` in ``tok_match_entry`` takes an unknown value and keeps it
through its own feedback (``adopt_now`` depends on ``!adopt_q``), so
``active_enable`` never becomes known. The lane then takes no beat, and a read
of ``STATUS`` returns X::

   670300: ring_out_data has X or Z in bit 0
   after the resets: 979 core and 115 ring edges, 0 value words, 0 offset entries, 16 ring words

In the netlist the same happens in the ring-first order too, because
``cfg_pending`` turns X when the ring reset ends while the matcher state is
still unknown, where the RTL's ``if`` keeps it set. In the array the reset
stage delays each lane's ring reset by one ring cycle, so even the
simultaneous order loses the race. Real silicon starts from 0 or 1 and adopts
the zero set in every order, but the simulation shows that the configuration
is not defined after the minimum resets unless the ring reset comes first.
We report this against the RTL and keep the failing orders in the check.

The array also shows ``ring_out_head`` as X at the first ring edge after the
resets (70.3 ns, simultaneous order), while ``ring_out_valid`` is low, because
nine node registers of head take longer to flush than the four-cycle ring
reset.

To see the check fail on a reset fault, we removed the reset of
``read_valid`` in a copy of ``tok_off_fifo`` and ran the lane with
``FOURSTATE_RTL`` pointing at the copy. The two RTL orders that had passed
then failed, with ``off_tvalid`` unknown from the first edge after the
resets.

Not checked
-----------

The scan check covers the shift only, not capture. The netlist benches use no
timing, so hold and clock-tree skew in shift are left to static timing. The
four-state array run covers the RTL only. ``check-floorplan`` fails in the
same ``make checks`` run on the array, which was placed with six lanes.
