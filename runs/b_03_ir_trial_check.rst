Derivative B: the IR trial checked against release 1.3's grid
==============================================================

Derivative B's array puts the six lanes in three columns by two rows on a
571.776 x 290.304 um die and keeps release 1.3's power grid, with M7 straps
over the lanes 9.6 um apart per net, M8 and M9 straps 2 um wide in a pair
every 6.144 um, and bumps on the chip's checkerboard of sites 61.44 um
apart. Trial ir-b-03 read 1.440% of static drop on VDD and 1.455% on VSS with 25
bumps a rail, where release 1.3's array reads 1.839% and 2.074% with 36
(run release-09-top). The plan had expected 2.8 to 3.0%. The design review
asked why fewer bumps gave less drop before B's mesh is taken as it stands.
This record compares the two grids from sign-off's own outputs, says what
the trial got wrong, and runs B's IR again with lane B's own sign-off run.

Reading the runs
----------------

``scripts/ir_feed.py`` reads one sign-off output folder: the report, the
solver's current table of each rail, the exported layout, the instance power
table, and the bump list that fed the run. It checks the bump list against
the number of feed points that the report states, and the lane's abstract
against the report's inputs. It prints the checkerboard, each rail's worst
point with the bumps around it, the current that each bump feeds, and where
each lane's current enters the mesh::

   python3 scripts/ir_feed.py build/signoff/tok_array --bumps signoff/tok_array.bumps.toml \
       --lef build/handoff/tok_lane/tok_lane.lef

It stops on a missing or unreadable file, and when the bumps' currents do
not add up to the run's power at 0.7 V. It was seen to stop on a run folder
without power figures (ir-b-01), on release 1.3's bump list given with B's
run, on release 1.3's abstract given with B's run, on a DEF cut short and on
a current table cut short::

   ir_feed: signoff/tok_array.bumps.toml has 462 VDD points, the run 325
   ir_feed: VDD's bumps feed 282.3 mA in the current table, the run's power draws 351.9 mA

The two grids
-------------

A site lies midway between a VDD and a VSS strap of an M9 pair. A bump
feeds its own rail's strap, 1.536 um west of the site for VSS and east of it
for VDD, over a 12 um pad. Places are in um from the die's origin.

.. list-table:: Release 1.3's array and B's trial, as ``scripts/ir_feed.py`` reads them
   :header-rows: 1

   * - figure
     - release 1.3 (release-09-top)
     - B (ir-b-03)
   * - die
     - 688.896 x 323.520 um, 222,872 um\ :sup:`2`
     - 571.776 x 290.304 um, 165,989 um\ :sup:`2`
   * - lanes
     - 6 of 326.538 x 56.970 um, 50.1% of the die
     - 6 of 174.636 x 106.650 um, 67.3% of the die
   * - power at TT
     - 242.7 mW, each lane 36.91 mW
     - 246.4 mW, each lane 36.91 mW (ECO 1's lane run)
   * - bumps a rail
     - 36 (462 feed points)
     - 25 (325 feed points)
   * - sites, modulo 61.44 um
     - x 5.536, y 5.536
     - x 11.680, y 17.824
   * - first VDD and VSS bump
     - (66.976, 5.536) and (5.536, 5.536)
     - (73.120, 17.824) and (11.680, 17.824)
   * - worst VDD
     - 1.839%, 12.9 mV, lane 4 at (463.147, 36.110)
     - 1.440%, 10.1 mV, lane 4 at (253.608, 222.119)
   * - nearest VDD bumps to it
     - 41.1 um (435.6, 5.5), 45.9 um (497.1, 67.0)
     - 20.3 um (257.4, 202.1), 71.0 um (196.0, 263.6)
   * - worst VSS
     - 2.074%, 14.5 mV, lane 1 at (124.651, 104.758)
     - 1.455%, 10.2 mV, lane 4 at (254.207, 221.609)
   * - nearest VSS bumps to it
     - 24.0 um (128.4, 128.4), 68.9 um (67.0, 67.0)
     - 42.1 um (257.4, 263.6), 61.4 um (196.0, 202.1)
   * - lanes within 61.44 um of the worst point, VDD and VSS
     - 76% and 72% of the area
     - 92% and 92%
   * - mean bump current
     - 9.63 mA
     - 14.08 mA
   * - largest bump current, VDD
     - 25.54 mA at (5.5, 67.0)
     - 24.33 mA at (11.7, 79.3)
   * - largest bump current, VSS
     - 31.91 mA at (189.9, 67.0)
     - 22.90 mA at (196.0, 79.3)
   * - largest bump current with each lane's power spread over its area,
       VDD and VSS
     - 19.39 and 20.14 mA
     - 20.68 and 20.46 mA

Both checkerboards start with VSS at the south-west site. Release 1.3's
list was printed from its routed grid. B's was printed from the first
floorplan's grid, whose die was still 284.928 um tall (see below).

Where a lane's current enters
-----------------------------

Sign-off gives each lane instance the power of its own run and leaves the
rest to the solver, which hangs that power on one node of the lane's supply
pin. The node stands at the centroid of the pin's shapes in the abstract,
and the place that the ir item names is that node. Release 1.3's lane 4 at
(463.147, 36.110) is the centroid of its 349 VDD shapes, and B's lane 4 at
(253.608, 222.119) that of its 642. It is no point of the mesh, so the
distance from it to a bump tells little.

The current table shows the node tied to the centre of every shape of the
pin. Of those, only the M6 straps meet the array's M7, and each strap is
drawn as a full-length rectangle with a 32 nm stub at either end. Every
lane's current therefore enters the mesh at three points of each strap, its
west end, its middle and its east end, and flows along the strap to the
nearest M7 landings. Nothing is put over the lane's area, and nothing at the
landings directly. Where the middles are nodes of their own, the currents at
the three points add up to 52.73 mA in each lane, which is 36.91 mW at
0.7 V. A middle that falls on an M7 landing shares that node, and its share
is then what the ends leave.

.. list-table:: Share of each lane's VSS current by where it enters (west ends / strap middles / east ends)
   :header-rows: 1

   * - lane
     - release 1.3 (release-09-top)
     - B (ir-b-03)
   * - 0
     - 15 / 70 / 14%
     - 15 / 52 / 34%
   * - 1
     - 17 / 68 / 15%
     - 27 / 50 / 24%
   * - 2
     - 15 / 70 / 15%
     - 27 / 39 / 34%
   * - 3
     - 15 / 70 / 16%
     - 15 / 51 / 34%
   * - 4
     - 19 / 46 / 35%
     - 26 / 50 / 24%
   * - 5
     - 20 / 49 / 31%
     - 29 / 38 / 33%

Cause
-----

The plan's 2.8 to 3.0% scaled release 1.3's drop by the bump count, as if
every bump fed the mean current. Release 1.3's bumps do not. The north-east
quarter of its die holds no lane, and the nine bumps of each rail there feed
only top logic, 0.5 to 7.8 mA each. The mean of 9.63 mA thus hides bumps of
25 to 32 mA beside the lanes, and 27 bumps a rail serve release 1.3's lanes
against B's 25. With each lane's power spread evenly over its area and the
top's cells where they stand, the busiest bump of either grid would feed
about 20 mA, 19.4 and 20.1 mA in release 1.3 against 20.7 and 20.5 mA in B.
On the grid's physics, then, B should read about what release 1.3 reads or a
little more. The bump count alone overstated the rise, and nothing in the
grid predicts a fall.

What sign-off solves is the pin model above, and it treats the two lanes
differently. A release 1.3 lane is 326.5 um long, so the middles of its
eleven straps stand 163 um from either end. The four lanes of the west
column send 68 to 70% of their VSS current in at the middles, at x 175.2
um, and out through the column of VSS bump sites 14.7 um east of them, at
x 189.9 um, which feed 31.9, 26.7 and 20.6 mA. Lane B is 174.6 um long with
twenty straps, its three lines of entry are 87 um apart, and its current
splits about a quarter, a half and a quarter. B's busiest bumps, 24.3 mA on
VDD and 22.9 mA on VSS, stand on the lines of the lanes' ends, at the west
edge for VDD and between the first two columns for VSS. The busiest VSS
bumps differ by a factor of 1.39 (31.9 against 22.9 mA), close to the
factor of 1.43 between the VSS drops. On VDD the busiest bumps differ by 5%
and the drops by 28%, so there the busiest bump does not account for all
of it.

B's lower figure thus comes from the shape of lane B under sign-off's pin
model, not from B's bumps or mesh. It does not show that 25 bumps a rail
leave B 0.8% of margin. With the lanes' current spread over their area the
two grids load their busiest bumps alike, so we expect B's grid to behave
about as release 1.3's does, 1.8 to 2.1%, which is still inside the
2.25% share.

Moving B's bumps one strap pair west (run ir-b-04), which puts its sites at
release 1.3's x phase and moves each lane's end lines 6 um further from the
bump columns, changed the drops by 0.014% and swapped the rails. The figure
does not hang on a few microns of alignment.

What was wrong with the first trial
-----------------------------------

Several faults that would lower a drop were ruled out. B's bump sites lie
on one 61.44 um lattice in x and y, counted from the die's origin at (0, 0)
like release 1.3's. Each lane's 52.73 mA enters at that lane's own pins,
where the layout places it, and no lane counted 0 mW in ir-b-03. The faults
lie elsewhere.

Trial ir-b-03 took the lanes' power from another lane's GDS. Its
configuration named lane B's abstract and Liberty for the macro, but ECO
1's lane GDS and ECO 1's sign-off report, so the levels check passed on a
GDS that is not in B's layout. Its report reads::

   levels  tok_lane  pass  build/signoff/tok_lane_eco1/report.json says PASS
   power   note: each tok_lane counts with the 36.91 mW of its own run

An unrecorded run just before it, with lane B's own GDS and the same
report, had failed that check and counted each lane at 0 mW, 24.87 mW in
all, with the same 0.549% and 0.557% as ir-b-02::

   FAIL  levels       0 of 1 items passed, 0 s
         fail tok_lane: no run of its own has judged this GDS; see 'signoff help levels'

ECO 1's 36.91 mW lies within 0.3% of lane B's own 36.81 mW (lane-b-03), so
the drop hardly depends on it, but the levels pass was not a pass of B.

B's bump list is stale. ``flow/top/bump_sources.py`` centres the rows on
the die. ``signoff/tok_array_b.bumps.toml`` has them at y 17.824 to
263.584 um, the centred choice for a die 284.928 um tall, which was the
first floorplan with the 48 um band before the band grew by 5.376 um. On
the routed die, 290.304 um tall, the script centres them one strap pair
higher, at 23.968 to 269.728 um. With the list printed afresh (run ir-b-05) the drops
moved by 0.023% at most and the worst point went to lane 1, so the stale
list changed nothing that matters here.

The places of the two worst points were compared as if they were points of
the mesh, and no current path was traced. The gate was then passed, and the
mesh kept, on a figure that disagreed with the plan by half.

Runs
----

Runs ir-b-04 and ir-b-05 repeat ir-b-03 (same DEF, synthesized netlist,
lane views and ECO 1's lane run, all 93 inputs of ir-b-03 with the same
SHA-256 in the working build), changing only the bump list. Run ir-b-06
takes ir-b-03's layout and bump list with lane B's own recorded run, the
committed ``signoff/tok_array_b.toml`` unchanged, the first floorplan's
routed DEF as ``build/tok_array_b/final.def`` and lane B's run as
``build/signoff/tok_lane_b/report.json``. Each ran with
``--only levels,power,ir -j 4`` into a folder of its own.

.. list-table:: B's first floorplan, static drop at the array
   :header-rows: 1

   * - run
     - lane power
     - bumps
     - VDD
     - VSS
   * - ir-b-03
     - ECO 1's run, 36.91 mW
     - the committed list
     - 1.4403%
     - 1.4547%
   * - ir-b-04
     - ECO 1's run, 36.91 mW
     - one strap pair west (sites at x 5.536)
     - 1.4547%
     - 1.4437%
   * - ir-b-05
     - ECO 1's run, 36.91 mW
     - printed from the routed DEF (one pair north)
     - 1.4411%
     - 1.4321%
   * - ir-b-06
     - lane B's own run, 36.81 mW
     - the committed list
     - 1.4361%
     - 1.4506%

Lane B's recorded sign-off run passed on the GDS that B's layout holds
(SHA-256 091bd7f6...), with 36.81 mW and 0.248% of its own drop. With it
the levels check passes for B itself, and each lane counts 0.1 mW less than
in ir-b-03. The array's drops fall by 0.004% on either rail::

   PASS  levels       1 of 1 items passed, 0 s
   note: each tok_lane counts with the 36.81 mW of its own run
   drop/VDD pass 1.4361 % (at most 2.25), 10.1 mV at g_lane[4].u_lane (253.608, 222.119)
   drop/VSS pass 1.4506 % (at most 2.25), 10.2 mV at g_lane[4].u_lane (254.207, 221.609)

The power is 245.7 mW, and ``scripts/ir_sum.py`` adds the lane's and the
array's worst rails to 1.699% against the 3% allowed. The run took 9.6
minutes at ``-j 4``, and its largest process held 2.7 GB. Lane B's own run
thus changes nothing that matters either. B's figure on the first floorplan
stays at 1.44 to 1.45%, and what it means is set out under "Cause".

B's second floorplan
--------------------

The second floorplan moves the lane grid about 70 um east on a die about
629.9 x 290.3 um. Its IR is read from the project's root once its routed
DEF is ``build/tok_array_b/final.def`` and lane B's recorded run, on the
GDS in ``build/tok_lane_b/final.gds``, is ``build/signoff/tok_lane_b``.
The bump list is printed afresh from that DEF, since the die is wider and
the sites move against the lanes. The script prints the two lists, and its
sites and counts go to standard error::

   python3 flow/top/bump_sources.py build/tok_array_b/final.def

Its output replaces the two lists in ``signoff/tok_array_b.bumps.toml``,
and the header's count of bumps a rail follows it. The M7 straps keep
their 9.6 um pitch from the die's origin, so unless the lanes moved by a
multiple of 9.6 um the landings on each lane move too. Lane B's feed points
were written from the first floorplan's grid, and printed from its routed
DEF they come out the same. They are printed again from the new grid::

   python3 flow/lane/ir_sources.py --top build/tok_array_b/final.def --lane build/tok_lane_b/final.def

If the output differs from ``signoff/tok_lane_b.landings.toml``, lane B's
recorded run judged other landings, and its IR is run again before its
figure is added to the array's. Then::

   signoff run signoff/tok_array_b.toml --only levels --out build/signoff/tok_array_b_levels
   signoff run signoff/tok_array_b.toml --only levels,power,ir --out build/signoff/tok_array_b_ir -j 4
   python3 scripts/ir_feed.py build/signoff/tok_array_b_ir --bumps signoff/tok_array_b.bumps.toml \
       --lef build/handoff/tok_lane_b/tok_lane.lef
   python3 scripts/ir_sum.py --level tok_lane_b:build/tok_lane_b/final.def \
       --level tok_array_b_ir:build/tok_array_b/final.def

The first run takes seconds (6 s with lane B's recorded run) and must pass
before the second starts. With lane-b-03's report in place, whose record
item failed, it stops as it should::

   FAIL  levels       0 of 1 items passed, 5 s
         fail tok_lane: build/signoff/tok_lane_b/report.json says FAIL

The second held 2.7 GB in its largest process and took 10 minutes on the
first floorplan. The feed figures show whether the busiest bumps of the new
floorplan stay near the 22 to 24 mA of the first, and the sum is the
figure that the 3% share judges. Since sign-off's pin model favours lane
B's shape, we read the margin against release 1.3's 2.07% as well as
against the new run's own figure.

Not run
-------

The second floorplan's IR was not run, since its routed DEF did not yet
exist. The physical estimate above spreads each lane's power evenly over its
area and gives it to the nearest bump of each rail. It is an estimate, not
a solve, and no run with the lanes' current spread over their area was
made. Release 1.3's array was not run again with other bump phases. Where
the chip's checkerboard falls against B's die is not known, and the bump
lists centre the sites on the die. The whole sign-off of ``tok_array_b``
was not run.
