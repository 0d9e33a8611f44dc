Flat timing against the array's sign-off
========================================

With ECO 1 the flat setup at SS fell from +123.8 to +117.1 ps in
release-08, while the lane's and the array's sign-off slacks did not move.
We traced the worst path with both lanes, and then changed ``make
check-flat-timing`` so that it reads the top's parasitics and port budgets
as sign-off does. All runs below used release-08's build, with four
threads. Runs flat-13 to flat-16 ran on commit df5a712, flat-17 to flat-19
on commit 6ae98aa.

The path with both lanes
------------------------

We ran the func SS session of the check once with release 1.2's lane
(``build/tok_lane/final.v`` and its hand-off SPEF, run flat-13) and once
with the ECO lane (``build/eco/tok_lane/final.v`` and its hand-off SPEF, run
flat-14), with nets and input pins in the full report. Both worst paths run
from ``u_val_slice.out_data[272]`` to the output ``val_tdata[272]``, whose
590 ps budget counts from a reference register. The launch clock path,
every cell and net of the data path and the data arrival (897.2 ps) are
the same in both runs. Only the capture side differs, because the budget
counts from another register::

   release 1.2's lane  g_lane_4_u_lane/u_in_fifo.g_side[12].row_data[18]$_DFF_P_/CLK
   ECO lane            g_lane_2_u_lane/u_in_fifo.g_side[39].row_data[7]$_DFF_P_/CLK

.. list-table:: Capture side of the path to ``val_tdata[272]``, func SS (ps)
   :header-rows: 1

   * - figure
     - flat-13
     - flat-14
     - difference
   * - capture clock at the reference register
     - 1627.5
     - 1626.4
     - -1.1
   * - clock reconvergence pessimism
     - 18.4
     - 12.9
     - -5.5
   * - data required
     - 1021.0
     - 1014.3
     - -6.7
   * - slack
     - 123.8
     - 117.1
     - -6.7

The clock path to lane 4 leaves the launch path after
``clkbuf_2_1_0_clk``, and the one to lane 2 already after
``clkbuf_1_0_0_clk``. The shorter common path earns 5.5 ps less
pessimism credit. The rest is the later leaf of lane 4.

The register changed because the session reads the committed SDC with the
lanes linked as netlists. Its reference procedure then takes the register nearest the
mean ``clk`` arrival of all 100,138 registers, 88,230 of them in the lanes.
ECO 1 adds two registers to each lane (100,150), which moved the mean from
489.620 to 489.635 ps. In each run at least five lane registers lie
within 0.0005 ps of the mean, and the nearest one went from lane 4 to
lane 2. No rerouted
net, no clock-tree arc and no cell of the path differs. The figure moved
only with the choice of the reference register.

How sign-off picks the register
-------------------------------

Sign-off times the top with the lanes by their Liberty views and leaves
blocks out of the mean, so it takes the mean over the top's 11,908
registers, at each corner in its own session, on the open extractor's
SPEF. Its records (``timing/MODE/CORNER/sta.tsv`` and ``effective.sdc``
under ``build/signoff/tok_array``) name these registers in both modes:

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - FF
   * - ``clk``
     - ``u_val_merge.g_lane[1].first_word[52]``
     - ``u_val_slice.skid_data[424]``
   * - ``ring_clk``
     - ``u_top_regs.scratch_q[1]``
     - ``u_top_regs.scratch_q[0]``

The top's hand-off SDCs follow the same rule and name the same registers
at SS. At FF they name ``u_val_merge.g_lane[1].first_word[52]`` for
``clk``. In sign-off's own arrivals that register lies 2.05 ps from the
mean and ``skid_data[424]`` 1.99 ps, so the two timers part on a
difference of 0.06 ps. The ECO array's hand-off SDCs and sign-off records
name the same registers as release 1.2's.

The top's hand-off SPEF (``build/tok_array/handoff.spef``) equals
sign-off's SPEF of the top but for the date line, at every corner. The ECO
array's ``build/eco/tok_array/handoff.spef`` equals it too.

Change
------

Commit b332fe6 makes the check read the top's hand-off SPEF in place of
the placer-router's ``final.spef``, and the ECO variant the ECO array's.
It also drops the fallback to the placer-router's SPEF of release 1.2's
lane when a lane's hand-off SPEF is missing, which would have timed the ECO
variant on the wrong lane.

Commit 6ae98aa makes the session read the top's hand-off SDC of each mode
and corner, in which ``scripts/flat_sdc.py`` first moves every port budget
onto the register that the top's sign-off named for that mode and corner.
The script stops when sign-off's record is not of the top's current DEF.
The session stops when a reference register is missing from the netlist
or lies in a lane, and the comparison prints the registers it used. The
ECO variant reads the ECO array's hand-off SDCs and the sign-off record of
``tok_array_eco1``. ``FLAT_TOP_HANDOFF``, ``FLAT_TOP_SIGNOFF`` and
``FLAT_TOP_DEF`` join the other ``FLAT_*`` variables, which can all be
given on the command line.

Figures
-------

flat-13 and flat-14 are the check as released, flat-15 and flat-16 read
only the top's hand-off SPEF (df5a712 with ``FLAT_TOP_SPEF`` given, the
setting of b332fe6), and flat-17 and flat-18 are the changed check. Each
pair is release 1.2's lane, then the ECO lane.

.. list-table:: Flat worst slack in ps, all four sessions passed in each run
   :header-rows: 1

   * - figure
     - flat-13
     - flat-14
     - flat-15
     - flat-16
     - flat-17
     - flat-18
     - array's sign-off
   * - func, setup SS
     - 123.8
     - 117.1
     - 125.8
     - 125.4
     - 135.1
     - 135.1
     - 135.1
   * - func, hold FF
     - 3.9
     - 4.0
     - 4.1
     - 3.1
     - 9.5
     - 9.5
     - 9.5
   * - shift, setup SS
     - 799.5
     - 799.5
     - 804.3
     - 804.3
     - 804.3
     - 804.3
     - 1807.1
   * - shift, hold FF
     - 3.9
     - 4.0
     - 4.1
     - 3.1
     - 9.5
     - 9.5
     - 9.5
   * - across a lane boundary, setup SS (both modes)
     - 191.5
     - 191.5
     - 181.6
     - 181.6
     - 181.6
     - 181.6
     -
   * - across a lane boundary, hold FF (both modes)
     - 8.2
     - 8.4
     - 7.0
     - 6.0
     - 12.6
     - 12.6
     -

With the changed check both lanes give the same figures, and the flat
worst setup at SS and hold at FF equal the array's own sign-off on the
same paths. The worst setup at SS runs from ``u_off_merge.age_q[1]`` to the
clock gate of ``u_off_merge.g_lane[2].g_slot[4]``, and the worst hold at FF
is the scan shift from ``u_off_merge.g_lane[1].g_slot[7].offset_q[4]`` to
``g_lane[2].g_slot[5].offset_q[7]``. The worst shift setup at SS is the
ring reset into lane 4's synchronizer, bounded by the lanes' own 1176 ps
crossing bound, which the array's sign-off does not see inside the lane.

The top's hand-off SPEF alone cost the boundary setup at SS 9.9 ps, on the
path from lane 0's ``u_off_fifo.off_tdata[43]`` into ``u_off_merge``, and
raised the shift setup at SS by 4.8 ps. The reference register then took
the flat setup at SS to +135.1 ps and the hold at FF to +9.5 ps, and the
boundary hold at FF (``scan_in[4]`` into lane 0) to +12.6 ps.

Bad inputs
----------

Run flat-19 gave the changed check three bad inputs. Each failed with exit
status 2 from make:

* the top's SPEF named as a file that does not exist: ``check-flat-timing:
  build/tok_array/missing_handoff.spef is missing``
* ``FLAT_TOP_DEF`` set to the top's ``5_3_hold.def``: ``flat_sdc:
  build/signoff/tok_array/report.json is not of the current
  build/tok_array/5_3_hold.def``
* a copy of sign-off's records in which func SS names lane 2's
  ``row_data[7]`` as the ``clk`` reference: the session stopped with
  ``reference register g_lane_2_u_lane/u_in_fifo.g_side[39].row_data[7]$_DFF_P_/CLK
  of clk lies in a lane``, and the comparison ended ``MISS func ss: no
  flat figures`` and ``flat timing: fail``

On the good inputs, flat-17 and flat-18, the check passed.

Not checked
-----------

The whole ``make eco-checks`` was not run. The ECO variant ran as
``make check-flat-timing`` with the ``FLAT_*`` settings that
``ECO_CHECKS`` passes, and ``make -n eco-checks`` showed those settings.
The 9.9 ps that the top's hand-off SPEF took from the boundary setup at SS
was not traced to a net. The check needs a sign-off of the top on its
current DEF, so it fails after a new layout until sign-off has run. It
reads the hand-off SDCs as they are in the build and does not check them
against the committed constraints.
