Derivative B: a clock trunk of our own
======================================

B's first trial built the stock tree from ``clk`` with the lanes as sinks
and reached its latest register at 503.2 ps at SS, with 2,164 hold cells
(record *Derivative B: lane B and the array's trials*, section "The array's
clock at the trial"). The plan asks for a trunk of our own: ``clk`` enters
the south edge under the clock pins of lanes 1 and 4, rises over lane 1 on
M7 to the band, and branches west and east along the band to the other
lanes' pins, with the builder's trees below taps of the trunk. The aims are
a mean ``clk`` arrival of at most 400 ps at SS, the stream inputs' port
registers inside sign-off's window of 5% of the period (58.8 ps) around the
mean, at most 4,000 hold cells, and each lane pin reached early by about the
lane's own insertion.

The trials ran B's clock stage on two placed tops: the first floorplan's,
for development, and the second floorplan's (die 629.76 um wide, ``clk`` at
x 343.8 um, the lane pins at x 157.2, 343.8 and 530.5 um), which is where
the figures below come from. The later trials were followed by the released
global route stage, and six of them by detailed routing and the open
extractor on the routed DEF. All runs used lane B's hand-off views, the placer-router
at 4 threads and the open timer on the project's constraints.

How the trunk is built
----------------------

``flow/b/top/cts.tcl`` finds the clock port, the lanes and their clock pins
in the database. A root buffer beside the port drives the rise, kept to M7
over the middle lane of row 0. In the band, one buffer drives each arm and
one the middle column's loads, and each arm ends at its lane column without
a buffer of its own. Each column gets a register tap for the sinks nearest
to it, each lane pin a small buffer beside it, and each gate of the stream
inputs' port registers a small tap of its own at whichever end of the rise
lies nearer to its registers. The trunk's nets keep to M6 and M7 at twice
the layers' spacing.

The builder then builds the gated nets first and the taps second. Once the
trees stand, the register taps are padded to the latest one's mean arrival,
the port taps to ``PORT_CLOCK_LEAD`` (35 ps) ahead of the mean, and the lane
pins to the mean less the middle of the lane's shortest and longest clock
paths in its Liberty view, read at the pin's slew. The released stage's
port buffers, gated-branch mending, scan_en check, repairs, delay-cell hold
treatment and reports follow unchanged, and ``reports/4_cts_trunk.rpt``
gives the mean, the port registers' offsets and the lane pins against their
aim (trial top-b-tree-21)::

   ss: mean arrival 397.1 ps, registers 352.1 to 427.9, stream port registers -45.0 to +30.9 from the mean
   g_lane\[0\].u_lane/clk: 220.7 ps at ss, aim 201.0
   g_lane\[1\].u_lane/clk: 192.4 ps at ss, aim 202.2

What we found
-------------

The builder does not balance a gated net against the net above it when
``-clk_nets`` lists both, as ``signoff help closing`` warns. In trials of the
tree alone on the first placement, the registers behind one tap ranged over
260 ps with one run. Building the 90 gated nets in a
first run and the taps in a second brought each tap's registers within 25 to
40 ps, because the second run counts the gated trees that stand. The taps
still come out with their own latencies (the east column's 8,023 registers
at 406 ps, the middle column's five at 188 ps), so the script pads the
earlier taps itself.

A lane's clock pin loads 7 fF. Hung straight on the end of an arm it slowed
every load there by 60 ps, and a dozen port taps of the trunk's cell slowed
the rise by 20 ps. The lane pins and port gates therefore get small taps.
One port gate, stream 1's lane gate in the south channel, clocks registers
on both sides of lane 0's corner; its own tree takes 210 ps at the tree
stage and up to 280 ps at global route, where its nets went round on the
lower layers. Its tap and any other late port tap take the larger cell, and
every net of a port tap's branch but those at the registers keeps to M6 and
M7. That took this group from 157 ps after the mean to 48 ps after it at
global route (top-b-tree-12 against top-b-tree-14).

The tree stage priced the trunk at twice the wire width, while the open
extractor gave those wires the resistance of plain ones: the routed rise
read 3.1 kOhm for 148 um of M7. In top-b-tree-14 the rise came out 25 ps
slower than priced, so the port taps at its band end came late against
those at its port end, and the routed port registers reached 82.9 ps ahead
of the mean. At the plain width with twice the spacing (top-b-tree-15) the
stage prices the trunk as it routes, and the routed port registers stayed
within -46.1 to +34.9 ps. The tree stage's trees read later than routed by
about the same amount as the trunk, so the lanes aim at the tree stage's
mean without a shift.

The insertion is set by the east column's trees, not by the lanes: the
trunk reached the east tap in about 170 ps routed in top-b-tree-14, and the deepest gated
trees there (``u_val_slice``'s and ``u_val_merge``'s gates with 579 registers
each) take another 150 to 175 ps at the tree stage. Splitting the east
node's registers over four taps (top-b-tree-17) left a deep gate under each
tap and made them later, and repeaters every 100 um along the arms
(top-b-tree-16) gained 4 ps. Moving each gate to the centre of its
registers (top-b-tree-22) took the mean down by 10 ps at the tree stage but
left the outer lanes 41 ps after their aim and the port registers outside
the window at FF, so none of these was kept.

Detailed routing of the trunk stops early. In the stage's one call the
router gave up after five or six rounds with 859 to 1,586 violations, in
channel C0-1 and beside the east registers, where the stock tree's route
went on for 18 rounds to 39 (top-b-tree-15)::

   [WARNING DRT-9910] 1364 violations are left after 6 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (2676 to 1763 in 16 passes). ...

A second call on the saved route with a time limit of 25 minutes went on to
37 violations in top-b-tree-15 and 38 in top-b-tree-21, about where the
stock tree's route ended. The trunk therefore leaves B about as routable as
the stock tree, but the stage's single call does not get there. Neither
closes: the stock tree's 39 violations fail the stage as well.

Result
------

.. list-table:: B's ``clk`` tree before and after (ps at SS unless named)
   :header-rows: 1

   * - figure
     - top-b-04 (first floorplan)
     - top-b-tree-02 (stock tree)
     - top-b-tree-21 (trunk)
     - aim
   * - mean register arrival, tree stage
     - 420.1
     - 410.6
     - 397.1
     -
   * - mean register arrival, global route
     -
     - 427.0
     - 394.8
     -
   * - mean register arrival, routed
     -
     - 394.8
     - 377.5
     - at most 400
   * - registers, routed
     -
     - 342.6 to 437.9
     - 334.3 to 417.9
     -
   * - stream port registers from the mean, routed, SS / FF
     -
     - -52.2 to +43.1 / -29.5 to +32.0
     - -43.1 to +40.4 / -41.0 to +32.5
     - within 58.8
   * - lane pins against their aim, routed
     -
     - -18.6 to +1.5
     - +2.4 to +19.1
     - about 0
   * - latest register, tree stage
     - 503.2
     - 459.9
     - 427.9
     -
   * - hold cells, tree and global-route stages
     - 2,164
     - 1,792
     - 1,962
     - at most 4,000
   * - router violations after the stage's call / continued
     - 9,919
     - 39 / not run
     - 1,586 / 38
     - 0

The second floorplan already helped the stock tree: its routed mean is
394.8 ps, inside the aim by 5 ps, and the global route stage reads it at
427.0 ps. The trunk takes the routed mean to 377.5 ps and the global-route
reading to 394.8 ps. The registers other than the port registers spread
over 29.4 ps routed (372.5 to 401.9 ps) against 35.5 ps for the stock
tree, and the port registers over 83.5 ps, most of it the deep gate of
stream 1 after the mean and the led gates before it. Four lane pins land
2.4 to 3.8 ps after their aim once routed, and lanes 2 and 5 land 19 ps
after it; the stock tree had them 19 ps early to 1.5 ps late. Routed
setup at SS keeps +109.9 ps. Before any routed repair, 300 ends miss hold
at FF by up to 25.4 ps, all inputs of streams 3 and 4, which the routed
hold stage would take; with the 1,962 cells of the first two stages the
count stays well under the limit, but that stage was not run.

Trials
------

Means are the stage's own estimate after its repairs, the global route
stage's, and the open timer's on the open extractor's parasitics of the
routed DEF. The port registers' offsets are at SS, at the last stage that
ran. Hold cells are those of the tree stage, and of the tree and global
route stages together where the second ran. Top-b-tree-01 and
top-b-tree-23 ran on the first floorplan's placement, the others on the
second's. Top-b-tree-18 changed nothing, and top-b-tree-24 was no better
once routed than top-b-tree-21 (15 violations left by the continued route,
hold at FF -5.8 ps against -25.4) and took 289 more hold cells, so the
committed script is that of top-b-tree-21.

.. list-table:: Trials (ps at SS)
   :header-rows: 1

   * - trial
     - change
     - mean, tree stage / global route / routed
     - port registers from the mean
     - hold cells
   * - top-b-tree-01
     - stock stage, first placement
     - 451.8 / 471.4 / -
     - -35.6 to +48.2 (tree stage)
     - 94 / 392
   * - top-b-tree-02
     - stock stage, second placement
     - 410.6 / 427.0 / 394.8
     - -52.2 to +43.1 (routed)
     - 877 / 1,792
   * - top-b-tree-03
     - first trunk: taps at every node, nodes also beyond the outer columns, port gates moved up the tree as in the released stage
     - 448.9 / - / -
     - -68.6 to +83.4
     - 1,247
   * - top-b-tree-04
     - port gates on taps of their own, moved up the trunk
     - 427.6 / - / -
     - -68.9 to +53.3
     - 811
   * - top-b-tree-05
     - a moved tap stands beside the trunk buffer it passes
     - 384.5 / - / -
     - -63.9 to +30.1
     - 825
   * - top-b-tree-06
     - no nodes beyond the outer columns
     - 362.9 / - / -
     - -65.4 to +97.8
     - 2,058
   * - top-b-tree-07
     - port taps on the rise's two ends
     - 365.4 / - / -
     - -53.2 to +27.9
     - 1,049
   * - top-b-tree-08
     - port taps of the small cell
     - 360.8 / - / -
     - -63.6 to +24.8
     - 322
   * - top-b-tree-09
     - arm ends without a buffer (lanes up to 46.6 ps late)
     - 366.9 / - / -
     - -3.8 to +38.9
     - 1,202
   * - top-b-tree-10
     - lane pins behind small buffers
     - 351.1 / - / -
     - -69.1 to +29.3
     - 590
   * - top-b-tree-10b
     - as 10, arm ends buffered
     - 360.2 / - / -
     - -70.0 to +25.0
     - 286
   * - top-b-tree-11
     - port aim found in rounds
     - 352.4 / - / -
     - -62.2 to +28.0
     - 380
   * - top-b-tree-11b
     - as 11, arm ends buffered
     - 360.8 / - / -
     - -63.6 to +24.9
     - 323
   * - top-b-tree-12
     - pads judged at a register behind the tap
     - 353.8 / 375.4 / -
     - -48.2 to +156.8 (global route)
     - 535 / 4,216
   * - top-b-tree-13
     - late port taps of the large cell, their branches on M6 and M7, lanes aimed 20 ps late
     - 356.8 / 367.8 / -
     - -61.0 to +75.4 (global route)
     - 225 / 1,314
   * - top-b-tree-14
     - the port gates' own trees on M6 and M7 too, port aim from the measured mean
     - 358.1 / 368.3 / 381.1
     - -82.9 to +23.0 (routed)
     - 539 / 1,407
   * - top-b-tree-15
     - trunk at its own width with twice the spacing
     - 397.1 / 394.8 / 382.3
     - -46.1 to +34.9 (routed)
     - 933 / 2,037
   * - top-b-tree-16
     - repeaters every 100 um on the arms
     - 394.6 / - / -
     - -42.3 to +28.2
     - 1,102
   * - top-b-tree-17
     - the east node's registers over four taps
     - 410.6 / - / -
     - -50.7 to +18.1
     - 1,426
   * - top-b-tree-18
     - builder's skew limit 80 ps
     - 397.1 / 394.8 / -
     - no change from 15
     - 933 / 2,037
   * - top-b-tree-19
     - the port gates' own trees on any layer
     - 397.1 / 401.5 / 379.4
     - -43.5 to +32.7 (routed)
     - 933 / 3,411
   * - top-b-tree-20
     - no wire rule and no branch layers
     - 397.1 / 406.1 / 380.2
     - -50.7 to +44.8 (routed)
     - 933 / 3,524
   * - top-b-tree-21
     - pads judged at a group's typical register, lanes aimed at the mean (as committed)
     - 397.1 / 394.8 / 377.5
     - -43.1 to +40.4 (routed)
     - 934 / 1,962
   * - top-b-tree-22
     - gates moved to the centre of their registers (lanes up to 41.2 ps late)
     - 386.7 / - / -
     - -52.9 to +18.2 (FF -61.9)
     - 1,184
   * - top-b-tree-23
     - the trunk on the first placement, lanes aimed 20 ps late
     - 416.5 / 413.9 / -
     - -50.9 to +116.9 (global route)
     - 1,118 / 1,946
   * - top-b-tree-24
     - as 21, port arrivals read again after the large taps
     - 397.6 / 394.3 / 382.7
     - -47.6 to +43.7 (routed)
     - 1,206 / 2,251

What failed or was not run
--------------------------

None of the six routed trials of the trunk closed detailed routing in the
stage's own call, and the stock tree's route kept 39 violations. The
placer-router's extraction refuses a route with shorts::

   [ERROR RCX-0577] 348 faults of the layout; no parasitics are kept.

so the routed hold stage and the final stage were not run, and no routed
hold cells are counted. The routed figures above come from the open
extractor, which extracts such a route as it stands, on routes with their
violations left. The continued route with a time limit is a trial only;
the stage's script is unchanged. Sign-off was not run on B. The first
floorplan's stock trial at global route and the trunk's trial there were
stopped once when the machine ran out of memory, and run again; neither
was routed. The 5% window was checked on the stream inputs' port registers
only, not on the other registers on port paths.
