Top clock tree: arrivals by branch, and tree trials
===================================================

The review of release 1.0 asked for the spread of the top's clock arrivals
between SS and FF, by branch, and for a tree that reaches its registers in
under 400 ps at SS with under 40 ps of skew. This record gives the spread
on the layout of release-05 and the trials of this session. The insertion
and skew aims are not met together: the trials found what sets the insertion,
and the two routed trials that met it took more hold cells than allowed.

Arrivals by branch on release-05
--------------------------------

A probe session read release-05's top with sign-off's own extracted
parasitics of one corner and the project's func constraints, and wrote each
register's clock arrival (midway between early and late), one corner a
session. The probe script was not kept; the committed
``scripts/handoff_readback.tcl`` and ``scripts/reference_spread.py`` give
the same table from the hand-off views (record *Hand-off SDC per corner and
the kit's via resistance*).

.. list-table:: ``clk`` arrivals of release-05, sign-off parasitics (ps)
   :header-rows: 1

   * - branch
     - registers
     - SS
     - FF
     - FF/SS against the mean's 0.6207
   * - input stages
     - 3,870
     - 417.1 to 500.2
     - 260.1 to 304.7
     - -2.9 to +3.3%
   * - merges (band and east strip)
     - 6,247
     - 454.1 to 480.5
     - 280.6 to 305.9
     - -1.5 to +2.6%
   * - output slices
     - 1,776
     - 456.6 to 473.8
     - 279.7 to 294.9
     - -1.3 to +0.6%
   * - reset stage
     - 15
     - 457.4 to 500.2
     - 283.8 to 304.8
     - -2.0 to +2.6%
   * - lanes' clock pins
     - 6
     - 238.2 to 247.8
     - 153.7 to 163.2
     - +3.9 to +7.4%

The mean is 454.6 ps at SS, 344.0 at TT and 282.1 at FF. Only 236 registers
fall more than 3% off the mean's ratio, all of them port registers of the
input stages (+3.0 to +3.3%), whose gates were moved up the tree on purpose.
The lanes' pins sit on their own early branch, 210 ps ahead, and scale with
the lane's view.

Of the 311 registers within 5 ps of the mean at SS, 115 in the input
stages stand 7.1 ps to 2.4 ps before the mean at FF, 142 in the merges 1.5
ps before to 8.2 ps after it, and 52 in the output slices within 2.4 ps. The
review's case is real but small: a register at the mean at SS is within
8.2 ps of it at FF. With sign-off's parasitics, the worst stream input
(``in5_tuser[27]``, +15.4 ps) keeps +9.2 ps of hold against the earliest of
these registers at FF. The -2.0 and -16.1 ps of runs handoff-02 and
handoff-03 came from the hand-off views, not from the tree (see that record).

Where the insertion goes
------------------------

The path to ``u_val_merge.beat_data[480]``, a register at the mean, takes
320 ps at SS to reach its clock gate through nine buffers for about 300 um,
then 28 ps in the gate and 74 ps in two levels below it. Four of those nine
buffers drive 1 to 16 fF and pad the branch to the latency that the tree is
balanced to, and ungated registers get up to eight such buffers in series.
What sets that latency is found below. The ten latest registers (480 to 500 ps) are ungated registers of
streams 4 and 5 and the reset stage, placed beside lanes 0 and 1's clock
pins, whose branch is built 210 ps early. Without the port registers, the
top's skew at SS is 454.1 to 500.2 ps, 46.1 ps.

Trials
------

Each trial ran the tree stage on release-05's placement; figures are that
stage's placement estimates with M5 clock wires, which read 24 ps later
than sign-off on release-05.

.. list-table:: Tree-stage trials (estimates, ps at SS)
   :header-rows: 1

   * - trial
     - change
     - mean
     - skew without port registers
     - registers off the mean's FF/SS ratio by over 3%, without port registers
   * - release-05
     - as released
     - 478.6
     - 43.1
     - 0
   * - top-tree-01
     - the builder may copy clock gates
     - 478.6
     - 43.1
     - 0 (no gate was copied)
   * - top-tree-02
     - BUFx12f and BUFx16f only
     - 498.8
     - 27.2
     - 11
   * - top-tree-03
     - port registers asked 35 ps early of the builder instead of moving gates
     - 594.5
     - 49.4
     - 0
   * - top-tree-04
     - clock gates ICGx4
     - 465.5
     - 35.3
     - 28
   * - top-tree-05
     - clock gates ICGx2
     - 469.1
     - 40.6
     - 9
   * - top-tree-06
     - ICGx4 and non-default rules on every tree level
     - routed no further
     -
     -
   * - top-tree-07
     - clock wires on M6 and M7 only, estimated on M6
     - 511.4 (before the port registers' gates move, 522.8)
     -
     -
   * - top-tree-08
     - ``clk`` pin at x 264 um
     - 522.2
     - 58.8
     - 0
   * - top-tree-09
     - ``clk`` pin at x 300 um
     - 498.7
     - 34.6
     - 0
   * - top-tree-10
     - ``clk`` pin at x 390 um
     - 499.1
     - 48.1
     - 167
   * - top-tree-11
     - ``clk`` pin at x 430 um
     - 532.9
     - 33.5
     - 0
   * - top-tree-12
     - leaf clusters of at most 16 sinks and 30 um
     - 573.7
     - 47.1
     - 0
   * - top-tree-13
     - buffers at most 60 um apart
     - 624.0
     - 32.3
     - 0
   * - top-tree-14
     - slew aim of 35 ps at the registers, from 37.5
     - 520.8
     - 68.7
     - 0

   * - top-tree-15
     - input stages of the west strip taken off the tree
     - 477.8 before the port registers' gates move (486.7 with them)
     -
     -
   * - top-tree-16
     - the six lanes' clock pins taken off the tree
     - 419.0 (415.9 before the gates move)
     - 82.7
     - 16
   * - top-tree-17
     - as top-tree-16, then one buffer fed from the clock port and a tree
       of the builder's own for the six pins
     - 466.3, pins at 305.1
     -
     -
   * - top-tree-18
     - as top-tree-16, then a buffer beside each lane pin fed from the tree
       net that should bring it to its aim
     - 500.1, pins at 206.1 to 312.2
     -
     -
   * - top-tree-19
     - as top-tree-16, then a chain of BUFx16f 70 um apart from the clock
       port to each lane pin, padded to the aim
     - 451.4, pins at 213.8 to 252.7
     -
     -

Top-tree-03 shows that the builder meets a requested latency by delaying
the rest, not by speeding the far branch. Top-tree-06 overflowed global
routing on 2,367 gcell edges at the junction of the middle channel and the
channel between rows 0 and 1 (144% of what detailed routing can fill at
(336.3, 69.5) um), where doubled clock wires take the tracks of the lanes'
inputs. None of the trials was kept: the best mean, 465.5 ps, is still about
440 ps once routed, and its gates pull 28 registers off the ratio.

What limits the insertion
-------------------------

Not the far gates. With the whole west strip off the tree (top-tree-15)
the mean fell by only 9 ps, but with the six lanes' clock pins off it
(top-tree-16) the registers' tree came out at 412.7 to 436.3 ps, 24 ps of
skew among its sinks, and a mean 60 ps lower than release-05's at the same
stage. The builder balances each lane's pin against the lane's insertion
from its Liberty view (172 to 227 ps at SS for the shortest and longest
clock tree path), so the pins must be reached about 200 ps before the
top's registers, and the builder's own branches to them are slow: release-05
reaches them at 238 to 248 ps routed, and the mean of the top's registers
follows at about 210 ps after that. The record *Top hold buffers: port
registers ahead of the mean, delay cells for hold* put the limit on the far
gates; these trials show it was the lanes' pins.

Top-tree-17 and top-tree-18 tried to give the pins a branch of their own
after the registers' tree. A second run of the builder for the lanes'
branch rebalanced the registers' tree to it (mean 466.3 ps), and buffers
hung on the builder's trunk nets with long wires to the pins loaded those
nets and slowed every register behind them (mean 500.1 ps), while the far
pins still came out 90 ps late. Neither was kept.

Top-tree-19 built the branch by hand: for each lane a chain of BUFx16f
about 70 um apart from the clock port up the middle channel and along the
channel below the lane, padded in front of its last buffer. The six first
buffers on the port net slowed the whole tree by 32 ps (mean 419.0 to
451.4 ps), and lane 3's pin, 424 um of channel from the port, came 33 ps
after its aim of 219.3 ps, which a top-to-lane hold path cannot take.
So the floor is set by the farthest lane pins and the lanes' 200 ps of
insertion: reached at about 250 ps at SS with these repeaters, they hold
the registers near 450 ps at this stage, about 425 ps once routed.

Routed trials of a shared branch
--------------------------------

Two trials then routed the whole top with the lanes' pins off the builder's
tree and a branch of our own, the clock pin moved to x 264 um, where the
farthest lane pin is 340 um away instead of 424 (the registers' tree alone
came out the same there, 420.2 ps at the tree stage against 419.0). One
BUFx16f beside the port feeds an arm along the bottom channel to each
column of lane pins and a spine up the column with a node in the channel
below each lane, each node driving the next and a tap for its lane, with
pads in front of each tap. In top-tree-20 the taps were padded on the tree
stage's estimates; in top-tree-21 they were padded again at global route.
Figures are the open timer on the open extractor's SPEF of the final DEF
with the project's constraints (sign-off's own run for top-tree-20).

.. list-table:: Routed trials (ps at SS unless named)
   :header-rows: 1

   * - figure
     - release-05
     - top-tree-20
     - top-tree-21
   * - mean arrival of the top's registers
     - 454.6
     - 394.2
     - 393.4
   * - lanes' pins (aim: mean less 199.7)
     - 238.2 to 247.8
     - 128.5 to 174.3
     - 156.0 to 199.2
   * - skew without the port registers
     - 46.1
     - 66.5
     - 65.4
   * - registers off the mean's FF/SS ratio by over 3%
     - 236
     - 1,926
     - port registers, -5.3 to +5.0%
   * - registers within 5 ps of the mean at SS, at FF
     - -7.1 to +8.2
     - -11.3 to +12.9
     - -11.9 to +12.9
   * - setup / hold (FF)
     - +164.5 / +7.6
     - +150.8 / +2.8 (sign-off)
     - +151.5 / +9.1
   * - hold cells
     - 2,443
     - 4,679
     - 4,292

Both meet the insertion aim, and neither could be kept: each needs more
hold cells than the limit of 4,000, the lanes' pins route up to 38 ps
earlier than either estimate put them, so the boundary paths out of lanes
2 and 3 take hold cells, the skew rises to about 65 ps, and the port
registers' gates, moved up a shorter tree by up to 69 ps, scatter their
FF/SS ratios to 5%. The third attempt should pad the lanes' taps on the
routed branch, in the routed hold stage, and give the west strip's ungated
registers (``held_valid``, ``lane_tvalid``, ``in_tready`` and the reset
stage's copies, 65 ps after the mean) and the port gates taps on a branch
of their own instead of moves up the builder's tree. The trials are listed
in runs.csv as top-tree-01 to top-tree-21, and neither routed trial's flow
changes are in the repository.
