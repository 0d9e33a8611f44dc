ECO 1: LAST_ERROR on the routed lane
====================================

ECO 1 adds ``LAST_ERROR``, bit 2 of the lane's ``STATUS`` register, to the
signed-off layouts of release 1.2. The RTL change is ``eco/last_error/rtl.patch``,
the layout change the stage ``flow/eco/lane/last_error.tcl`` on the lane's
routed and filled database (``make eco``). The figures below are those of
the closing run release-08; the trial eco-01c on release-07's databases gave
the same cells, places and slacks.

What it added
-------------

The patched synthesis has 42,250 cells against 42,211, three flops more.
The ECO adds 29 cells and no filler counts among them:

.. list-table::
   :header-rows: 1

   * - cells
     - where
     - what
   * - ``u_regs.last_error``, ``u_regs.stats_hold[87]``,
       ``u_regs.stats_copy[87]`` (``SDFHx1``)
     - beside ``u_regs.stats_hold[86]`` and ``stats_copy[86]``, x 198.7 to
       199.7 um, y 35.6 to 36.2 um
     - the sticky flop and the two bundle bits, on the leaves
       ``clknet_leaf_153_clk`` and ``clknet_leaf_1_ring_clk``
   * - four ``AND4x1`` and five ``AND5x1``
     - at the skid, x 1.8 to 67.1 um
     - the set term on the skid's terminator-mask outputs, ``skid_valid``
       and ``skid_last``
   * - three ``AO32x1`` and three ``INVx1``
     - beside the new flops
     - next state of each flop and its true output
   * - ``NOR4xp25``, ``AND4x1``, ``NOR3xp33``, ``AO31x2``
     - beside the ring node, x 206 to 226 um
     - ``STATUS`` bit 2 in front of ``u_ring_node.out_data[2]``
   * - seven ``BUFx4``
     - beside the drivers of inputs over 40 um away
     - five on the set term's wires to the register block, two on the
       ring node's ``ring_in_valid`` and ``ring_in_head`` nets

No hold cell was needed: every new and rewired end keeps at least 23.5 ps
at FF after routing (``reports/eco_hold.rpt``). The new flops sit in core
chain 5 (1,839 flops) and the ring chain (208). The stage took out 46
filler cells under the new cells and placed 47 in what was left of their
gaps. It routed 85 nets again: the 29 new ones and 56 that gained or lost a
pin. The router left 0 violations. Sign-off counts 97 nets whose wires
differ from release 1.2's, so the router also moved a few neighbours.

The frozen check
----------------

Sign-off's frozen check of the lane against release 1.2's final DEF::

   pass ports: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   pass placement: 0 changes
   figures: cells_added=29 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=97

The check compares no filler cell, so ``cells_added`` is the 29 cells
apart from fillers and an ``except`` entry for fillers would match nothing.
The first trial had one and failed on it ("frozen.except names that match
no change"). The array's frozen check passes with no change at all, since
its database is release 1.2's.

Timing before and after
-----------------------

Sign-off's slack of the lane, release-07 against release-08, in ps:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - ECO 1
   * - setup, func SS
     - +160.1
     - +160.1
   * - setup, func TT
     - +422.2
     - +420.5
   * - setup, func FF
     - +502.2
     - +500.8
   * - hold, SS
     - +36.7
     - +36.5
   * - hold, TT
     - +23.2
     - +23.2
   * - hold, FF
     - +12.0
     - +12.0
   * - ``clk`` arrival at SS
     - 206.3
     - 206.3

The worst setup path through a new cell runs from ``skid_user[12]`` through
the AND tree and a ``BUFx4`` to ``u_regs.last_error`` at about 926 ps of
1,176 at SS. The first trial had no wire buffers: its ``AND5x1`` drove
20 fF across the lane and read 324 ps of slew against the 320 ps limit. A
second trial made the buffers with ``insert_buffer``, which moved seven
existing cells to make room, and the stage stopped on its own check that
no existing cell moves. The buffers are now made in the database.

Inputs
------

No input net gained or lost a cell, and the lane's abstract is byte for
byte release 1.2's. The target of equal input capacitances in the Liberty
views is missed: 267 of 357 pins differ, by 0.87 fF at most
(``in_tdata[202]``). The extractor's coupling shows why. On
``in_tdata[139]`` the coupling to the skid's mask output ``_1039_`` went
from 0 to 0.56 fF and that to ``in_tdata[217]`` from 0.58 to 0.38 fF. The
set term must read those outputs, their nets were routed again, and they
run among the input nets at the west edge. A trial that kept the old wires
of every existing net and let the router add branches still changed 443
port nets, by up to 0.54 fF, and rerouted one input net. It was not kept.
The row stands in ``signoff/pending`` (``make check-eco-inputs``).

Not checked
-----------

The ECO's own slack report reads the lane's own extraction with vias at
0 ohm, so the judge of timing is sign-off alone. The array's timing was
not repeated flat with the ECO lane beyond ``make check-flat-timing``.
