Hand-off views read back
========================

The hand-off rules wrote one SDC for both modes together, from the func
constraints with the ports' driving cells, while the Liberty views and
SPEF came from constraints without them. ``make handoff`` now writes an SDC
for each mode (``tok_array_func.sdc``, ``tok_array_shift.sdc`` and the
lane's two), each in a session of its own on the routed level with no
driving cell on any port, like the timing views. The abstract session
writes only the LEF and the netlist.

.. list-table:: The top's SDC views
   :header-rows: 1

   * -
     - before
     - now
   * - files
     - ``tok_array.sdc``, func only
     - ``tok_array_func.sdc``, ``tok_array_shift.sdc``
   * - driving cells
     - ``BUFx4_ASAP7_75t_R`` on 1,966 ports
     - none
   * - register that the ``clk`` budgets count from
     - ``u_val_merge.g_lane[0].second_word[140]``
     - ``u_off_merge.g_lane[1].g_slot[1].offset_q[10]``

The register nearest the mean arrival moved, since without the clock
port's driver the root sees a sharper edge and every arrival shifts a
little. The lane's moved likewise, from
``u_in_skid.skid_data[104]`` to ``u_parse.u_end_queue.entry[3][89]``.

Run handoff-01 built both levels' views on the layouts of release-02
(lane, commit 0c5703a) and release-03 (top, commit 153e66b) and read each
of them back into the tool that uses it. The flow files changed after
153e66b, so ``make handoff-lane`` and ``make handoff-top`` were run with the
routed databases, DEF, GDS and netlists held as they were (``-o``, which a
sub-make does not inherit, so ``make handoff`` itself was not used).
Every view that existed before came out byte for byte equal to the release
runs' views: both LEFs, both netlists, the six Liberty views, the SPEF and
both GDS. The read-back scripts were run once and are not part of the
repository's checks.

Timing
------

Each session of the router's timer read the Liberty of one corner, a
level's hand-off netlist and SPEF, and an SDC, with the lanes by their
Liberty views at the top. The flat figures are those of
``make check-flat-timing`` on the same layouts, and release-03's are
sign-off's own.

.. list-table:: Top, slack in ps
   :header-rows: 1

   * - mode, corner
     - flat
     - views, constraints with drivers
     - views, hand-off SDC
     - sign-off (release-03)
   * - func SS, setup
     - 143.4
     - 143.4
     - 143.4
     - 143.9
   * - func SS, hold
     - 28.7
     - 45.7
     - 12.2
     - 44.1
   * - func TT, setup / hold
     -
     -
     - 284.4 / 15.6
     - 281.2 / 28.1
   * - func FF, setup
     - 354.5
     - 347.1
     - 349.3
     - 347.0
   * - func FF, hold
     - 12.7
     - 16.2
     - 12.1
     - 16.1
   * - shift SS, setup
     - 720.6
     -
     - 1,724.5
     - 1,728.5
   * - shift FF, setup
     - 959.3
     -
     - 1,893.7
     - 1,895.5

With the lanes' views the top's setup equals the flat figure. Its hold at
FF reads 3.5 ps better than flat with the drivers at the ports, within the
4 to 6 ps that the top's routed hold margin keeps for it. Without the
drivers the worst hold path is a stream input, ``in5_tdata[205]`` to its
input stage, at 12.2 ps (SS) and 12.1 ps (FF), because an ideal edge at
the pin arrives sooner than the buffer's. The flat shift setup is a lane's
own path (lane alone at release-02: 899.0 ps), which the lane's view leaves
out. The minimum ``clk`` period in the top's Liberty is 1,032.6 ps at SS,
720.3 ps at TT and 546.3 ps at FF.

.. list-table:: Lane, slack in ps
   :header-rows: 1

   * - mode, corner
     - hand-off SDC
     - constraints with drivers
     - sign-off (release-02)
   * - func SS, setup / hold
     - 208.4 / 33.2
     - 208.4 / 33.2
     - 223.7 / 31.7
   * - func TT, setup / hold
     - 432.8 / 20.5
     -
     - 423.8 / 20.1
   * - func FF, setup / hold
     - 513.5 / 9.8
     - 505.1 / 12.7
     - 506.7 / 12.0
   * - shift SS, setup / hold
     - 920.9 / 33.2
     -
     - 899.0 / 31.7
   * - shift FF, setup / hold
     - 1,042.1 / 9.8
     -
     - 1,032.3 / 12.0

Every net of both levels is annotated, except 25 outputs of adder cells in
the lane that drive nothing and the lanes' six ``off_tkeep[0]`` outputs
that the top leaves open. The lane's worst func setup at SS,
``u_parse.u_serializer.entry_term[16]`` to ``slot_null[1]``, reads
15.3 ps below sign-off's and its shift setup at SS 21.9 ps above it, while
TT and FF agree within 10 ps. Both read the same netlist, and sign-off
extracts its own parasitics, so that is the likely cause. It was not
followed further. Without drivers the lane's FF hold falls to 9.8 ps on
``scan_in[8]``, which at the top comes from the array's pin or from the
lane before it.

LEF, GDS and the chip's placement
---------------------------------

In the router, the lane's LEF under the routed top's DEF links all six
lanes, each with 722 pins, and every signal pin of each lane is connected
(57,040 routed nets).

A small chip session placed four arrays from ``tok_array.lef`` in two
columns 20 um apart (die 1,437.8 x 707.0 um), timed them with
``tok_array_ss.lib`` or ``tok_array_ff.lib``, and routed their ring as one
chain from array 0 to array 3. With every array R0 the links ran around
the next array to its east pins (``ring1_data[0]``: 1,016 um) and the
router left 33 violations where wires reached into the arrays'
obstructions. With the east column mirrored (MY) every ring pin faced the
middle channel:

::

   Macro u_array1 placed. Bounding box (728.904um, 19.968um), (1417.800um, 343.488um). Orientation MY
   Number of violations = 0.
   Net ring1_data[0] detailed route wire length: 20.50um
   Net ring2_data[0] detailed route wire length: 343.97um

.. list-table:: Ring link from array 0 to array 1, on the arrays' Liberty views
   :header-rows: 1

   * - corner
     - setup slack
     - hold slack
   * - SS
     - 8,966.6 ps
     - 518.1 ps
   * - FF
     - 9,470.3 ps
     - 296.0 ps

KLayout merged the chip's DEF with ``tok_array.gds`` by the top's own merge
script (206 cells). In the result ``tok_array`` is placed four times
(twice mirrored), and each holds six ``tok_lane``. The cells' labels match
their LEFs' pins one to one, 2,889 in ``tok_array`` and 722 in
``tok_lane``. The extent of ``tok_array`` equals its LEF outline except
for the ``clk`` pin, which reaches 0.042 um below the south edge, as does
the lane's. The lane's extent also reaches 0.023 um above its outline, into
the top's channel.

The top's LEF is open over the keep-out on M1 to M5, but it encloses it
there. The free area of each of those layers that touches the keep-out is
the keep-out itself (1,600 um2), and none reaches the outline. On M6 39.3%
of the keep-out is free and its free area reaches an edge through the gaps
between the top's wires, on M7 47.7%. The sensor therefore has no way out
on its own layers.

Ring
----

A bench of two and of four arrays chained at ``ring_out`` to ``ring_in``
(RTL, the simulator, from a reset of both domains) sent reads to each hop
and the configuration of lane 2 of array 1::

   answer ID, hop 14                   header 0200 data 5450, header out 28 ring cycles after it went in
   answer STATUS, hop 15               header 0206 data 0000, header out 28 ring cycles after it went in
   answer write COMMIT, hop 10         header 0a05 data 0000, header out 28 ring cycles after it went in
   answer write ENABLE again, hop 10   header 0c04 data 0001, header out 28 ring cycles after it went in
   answer read STATUS, hop 10          header 0206 data 0003, header out 28 ring cycles after it went in

Hop 14 reaches array 2's top node and hop 15 its lane 0, so the four-bit hop
reaches 16 nodes, two arrays and two nodes. With two arrays both leave
unanswered (0x0000 and 0x1006) after 14 cycles. The full sequence stands in
*SPLIT_PART tokenizer array: integration notes*, section "A worked
sequence".

scan_en
-------

With ``scan_en`` freed from its case analysis in the shift constraints,
its tree takes 3,090.4 ps at SS and 1,447.2 ps at FF from the pin to the
farthest flip-flop, in lane 3's input skid (both levels' netlists, flat).
At the top alone the farthest is a clock gate of an input stage, at
2,369.8 ps (SS), and the nearest flip-flop sees it after 110.9 ps, against
a clock insertion of 363.5 ps there. The lane's view has no arc from
``scan_en``, so only a flat run shows the lanes' part of the tree.

Not checked
-----------

The chip GDS had no DRC or LVS, and the ring bench drove the ring alone,
with no stream traffic. The typical corner was not timed in shift mode. The
layout of commit ae9c194, with the routed slew repair, has no views yet.
