Where the top's setup and clock insertion went with the new mesh
================================================================

Release-05 (build commit f4ae6c5) and release-06 (build commit 8fd272d)
built the top from the same netlist, floorplan, lane views and platform.
The intended difference was the mesh of the record *Power mesh for bumps
61.44 um apart*: M8 went from 1.6 um straps every 10.24 um to 2.0 um
straps every 6.144 um, and M9 went from 1.6 um every 30.72 um to the same
2.0 um every 6.144 um. Release-06 signed off with 31.5 ps less setup at SS
(+164.5 to +133.0 ps), and the mean ``clk`` arrival at the top's registers
rose by 23.2 ps (454.6 to 477.8 ps). This record settles review finding
R5-4. It reads both layouts and does not start a layout run.

Cause
-----

The cost is not in the straps or in the V7 and V8 stacks under them. The
new grid moved the layout only through the placer's first routing
estimate. After that, the placement differed slightly, the tree builder
chose a deeper tree, and the timing repairs sized a different worst path.

The grid is the only input that moved the layout. Release-05 ran with
eight threads, and release-06 ran with four. The build that run handoff-04
left (four threads, old grid) has the same placed cells and routed nets as
release-05 at every stage we compared, from global placement to the final
DEF. The build that run top-pdn-03 left (four threads, new grid) matches release-06 in the
same way. The thread count therefore made no difference, and neither did
the kit's via resistance in the routed hold stage's extraction, which
handoff-04 already used. The two layouts' inputs to global placement
differ only in the supply shapes. The signal pins and cells are equal.
Below M8, the grid changed only the ends of the 141 full-height M7 straps
and 15 short M7 pieces in the channels at x 11.6, 338.0 and 338.96 um.
Two of those pieces now reach about 2 um further into the junction of the
middle channel with the channel between rows 0 and 1, beside the
design's tightest routing. The M7 straps keep their 0.544 um width and all
144 positions. Every V7 array is exactly as wide as the strap it stands on
(7 cuts, 0.544 um), so it takes no extra M7 track. Global placement's logs
are identical through iteration 140 and part at its first routing
estimate.

The 23 ps of insertion comes from buffer levels, not wire. The tree
builder reached the six lanes' clock pins through 8 buffers instead of 6.
The record *Top clock tree: arrivals by branch, and tree trials* shows that
these pins set the floor of the registers' insertion. The registers'
average depth rose from 11.8 to 13.2 buffers. All branches moved together:
+24.2 ps in the merges, +23.5 in the output slices and +21.5 in the input
stages. The tree's routed wire is 0.8% shorter. It uses 410 um less M7,
and its routed length against the nets' bounding boxes is about the same.
Of the registers' +25.4 ps of late arrival, 22.4 ps is in cells and 3.0 ps in
wire. The new tree was already deeper at the tree stage, before any
routing, and it held the same wire estimate there (29,574 against 29,680
um).

The 31.5 ps of setup sits in a data path, not in the clock. Release-06's
worst path, ``u_off_merge.age_q[32]`` to the slot gate of lane 0, slot 0,
had +235.2 ps in release-05. Its clock part is even between the builds:
the later launch is paid back by the later capture and by more
reconvergence credit, +2.8 ps net. Its data took 81 ps longer, and its
setup time rose by 24 ps, because the repairs left it with an SDFHx1
launch flop and x1 and x2 gates where release-05 had x2 to x6 ones.
Release-05's own worst path gained 20.1 ps in release-06. The flow's
repairs aim to keep only about 9.4 ps in hand (the rows of the
global-route stage's repair). Anything above that is whatever sizing
leaves behind, and the ranking of the two builds flipped between stages:
at the tree stage release-06 read 25 ps better.

We are certain that the grid, and not the threads or the extraction
change, set the second layout apart, because each four-thread rebuild has
the same placed cells and routed nets as its release. We are confident that no extra clock or data wire, M7 detour or lost
track is involved: the figures below show less M7, less wire and more M7
routing resource. We are less sure whether the deeper tree and the smaller
cells are a chance draw or something the new grid tends to cause, because
we have one layout per grid.

Release 1.2's trials show the same draw without any grid change. With
the lane's new hand-off views (record *Lane hand-off views from the open
extractor*), whose boundary arcs moved by 3 ps at most, the top placed
differently, and the tree stage read a mean of 547.3 ps (top-land-02) and
545.2 ps (top-land-03) before the port registers move, against 508.0 ps
in release-06. The tree stage run on release-06's own placement with the
new views (top-tree-22) read 481.9 ps. The top's insertion therefore
follows the placement that the tree builder is given, and a small change
anywhere upstream can move it by 30 to 60 ps.

What would fix it
-----------------

No grid change is needed, and none is advised. Narrower or sparser straps
would give back IR margin (both levels' drop added is 2.369%, against the
3.00% limit), and they would not return slack that was never lost to them. Restoring the old
M7 stub ends would probably bring back release-05's draw, but that would
be a coincidence, not a fix. Each of these steps leaves the mesh alone:

* Measure the spread before acting. Build both grids with two or three
  other placement seeds at four threads and compare setup, insertion and
  lane-pin depth. If each grid spreads over about 30 ps, the 31.5 ps is
  noise.
* For the insertion, give the lanes' clock pins a branch of fixed depth,
  as the third attempt in the tree record proposes, so that the builder's
  choice of levels no longer sets the floor.
* For the setup, give the global-route stage's repair a setup margin if
  the release figure is to hold from build to build. This costs area and
  leakage, not IR.

Figures
-------

Run top-mesh-01 read both releases' sign-off layouts and SS parasitics
with the project's func constraints in the open timer, with four threads.
It reproduced sign-off's +164.5 and +133.0 ps exactly. Its arrivals are
late arrivals and include the 1.05 derate. The mean and shift of the
registers come from sign-off's own per-register figures. Run top-mesh-02
counted shapes, wires and tree depth from the DEFs with a short script
that reads their special nets, nets and components.

.. list-table:: Release-05 against release-06, SS
   :header-rows: 1

   * - figure (run)
     - release-05
     - release-06
   * - sign-off setup, func (closing runs)
     - +164.5 ps
     - +133.0 ps
   * - flow's clk setup: tree stage / global route / final (closing runs)
     - +75.8 / +133.6 / +152.3 ps
     - +100.8 / +107.6 / +122.8 ps
   * - mean clk arrival, sign-off (closing runs)
     - 454.6 ps
     - 477.8 ps
   * - shift per register, mean / 10th / 90th percentile (top-mesh-01)
     -
     - +23.2 / +12.1 / +29.5 ps
   * - lanes' clk pins, late arrival (top-mesh-01)
     - 254.1 to 264.1 ps
     - 305.7 to 313.8 ps
   * - buffers from the port to a lane pin (top-mesh-02)
     - 6
     - 8
   * - buffers from the port to a register, mean (top-mesh-02)
     - 11.83
     - 13.24
   * - registers' late arrival: cells + wire (top-mesh-01)
     - 395.5 + 93.8 = 489.3 ps
     - 417.9 + 96.8 = 514.7 ps
   * - tree stage: path depth, latency, estimated wire (closing runs)
     - 6 to 16, 257.0 to 511.3 ps, 29,680 um
     - 8 to 18, 304.7 to 546.5 ps, 29,574 um
   * - tree stage mean after the port gates move (closing runs)
     - 478.6 ps
     - 495.5 ps
   * - tree buffers, both clocks: x16f / x12f / x8 / x4 (closing runs)
     - 88 / 350 / 187 / 75 (700)
     - 87 / 379 / 128 / 104 (698)
   * - clk tree routed wire, M2 to M7 (top-mesh-02)
     - 3,054 / 6,184 / 5,737 / 3,638 / 7,291 / 5,210 um
     - 2,777 / 5,889 / 5,694 / 3,994 / 7,721 / 4,800 um
   * - clk tree routed wire total; routed over bounding box, median (top-mesh-02)
     - 31,115 um; 1.46
     - 30,876 um; 1.48
   * - data nets routed, total / M7 (top-mesh-02)
     - 1,098,700 / 109,811 um
     - 1,094,310 / 110,700 um
   * - M7 straps: width, positions, length (top-mesh-02)
     - 0.544 um, 144, 45,392 um
     - 0.544 um, 144, 45,336 um
   * - V7 arrays on the M7 straps (top-mesh-02)
     - 4,472
     - 7,380
   * - global route: M7 resource, M7 use, total overflow (closing runs)
     - 5,205,754, 3.86%, 1,318
     - 5,206,777, 3.86%, 991
   * - register moved between the layouts, median / 90th percentile (top-mesh-02)
     - 0.7 / 1.7 um
     -
   * - hold cells (closing runs)
     - 2,443
     - 1,083

.. list-table:: The two worst paths in both layouts, sign-off parasitics (top-mesh-01)
   :header-rows: 1

   * - figure
     - release-05
     - release-06
   * - ``age_q[32]`` to lane 0 slot 0 gate: launch clock
     - 494.6 ps
     - 527.4 ps
   * - data, clock pin to enable
     - 747.2 ps
     - 828.2 ps
   * - capture clock / reconvergence credit
     - 361.7 / 26.6 ps
     - 379.4 / 44.5 ps
   * - setup time
     - 52.4 ps
     - 76.3 ps
   * - slack
     - +235.2 ps
     - +133.0 ps
   * - ``age_q[16]`` to lane 4 slot 0 gate: slack
     - +164.5 ps
     - +184.6 ps

The branch to ``u_val_merge.beat_data[480]``, a register at the mean,
takes 13 buffers and the gate in release-05 (493.8 ps late arrival, of it
90.7 ps in wire and 1,172 um of net). In release-06 it takes 14 buffers and
the gate (523.5 ps, 97.7 ps in wire, 1,193 um). The extra level accounts
for 22.8 ps. Per-stage wire delays stay between 0.2 and 22.5 ps in both.

Report lines
------------

The placer's logs, which are the same for both builds up to that point,
first differ in the routing estimate of global placement (top 1% at 1.317
against 1.325 of the target, estimated wire 1,061,556 against 1,061,340
um). The tree stage gives path depths of 6 to 16 against 8 to 18 and
latencies of 257.0 to 511.3 ps against 304.7 to 546.5 ps, on about the same
estimated wire. Global routing's M7 row reads 5,205,754 and 5,206,777
tracks, 3.86% used in both.

The last cells of release-06's worst path in release-05, then in
release-06::

   u_off_merge._05111_/Y (AND2x4_ASAP7_75t_R)
   u_off_merge.g_lane[0].g_slot[0].u_slot_gate._02_/Y (AO21x2_ASAP7_75t_R)
   u_off_merge._05111_/Y (AND2x2_ASAP7_75t_R)
   u_off_merge.g_lane[0].g_slot[0].u_slot_gate._02_/Y (AO21x1_ASAP7_75t_R)

Not checked
-----------

No layout run was made, so we have not measured how far setup and
insertion spread from one placement seed to another on either grid. We
have not isolated which of the changed M7 shapes moved the placer's
estimate. Only setup at SS in the func mode was compared. Hold, TT and FF,
the shift mode and the ``ring_clk`` tree were not. The arrivals from run
top-mesh-01 are late arrivals, not sign-off's midway figures. We
identified the two four-thread rebuilds as runs handoff-04 and top-pdn-03
by their date, thread count, grid and flow folder. Neither DRC nor IR was
run again.
