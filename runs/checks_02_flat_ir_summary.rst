Flat timing, IR sum and summary checks, first runs
==================================================

We ran the three new checks (``check-flat-timing``, ``check-ir-sum`` and
``check-summary``) on the routed lane, its hand-off views and its sign-off
report of the same ``final.def``. The top had no ``final.*`` yet, because its
detailed route stopped with 299 router violations. For the flat timing we
therefore took the top's latest stage, ``5_2_route.def``, wrote its netlist
and extracted it with connection faults allowed (34 shorts). Those files lie
in ``build/checks/flat/top_dev`` and were passed in with ``FLAT_TOP_NETLIST``
and ``FLAT_TOP_SPEF``. They were written once, so the figures belong to that
route and not to the top's later runs. Every top figure below is provisional
until the top is routed clean.

Flat timing
-----------

Each mode and corner gets a session of its own. It links the top's netlist
with the lane's ``final.v`` kept as a module, reads the top's SPEF and the
lane's SPEF under each of the six lane instances, then the top's SDC. A
session takes 35 to 60 seconds on 4 threads, so the four take about
3 minutes.

The lane instances are renamed ``g_lane_N_u_lane`` in copies of the top's
netlist and SPEF, because ``read_spef -path`` did not find the instance
``g_lane\[0\].u_lane`` under any spelling we tried, while ``get_cells``
found it. Without ``-hier`` the reader refuses a lane SPEF whose nets leave
by a port.

The top's SDC leaves the crossings inside a lane to the lane's SDC, so the
script repeats the lane's ``clk``/``ring_clk`` bounds and its RAM derate.
Without them, the copies between the two domains inside each lane were timed
on the nearest pair of edges and failed, ``shadow_delim`` to ``cfg_delim`` by
110 ps and the counters into ``stats_copy`` by 397 ps. The top's 2000 ps bound through ``g_lane*/ring_rst_n``
stays in force, as the reset paths in the shift rows show (1588.6 ps slack
against 2000).

Slack in ps. "Boundary" is the worst path through a lane pin. The lane
figures come from its sign-off report and the top's from the flow log of
``5_1_grt``, the last stage that printed slack. The flow times the
functional mode only.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - flat
     - flat TNS
     - boundary
     - lane alone
     - top alone
   * - func
     - SS
     - setup
     - 125.1
     - 0.0
     - 191.7
     - 169.2
     - 107.9
   * - func
     - SS
     - hold
     - 15.8
     - 0.0
     - 97.9
     - 34.0
     - 33.3
   * - func
     - FF
     - setup
     - 376.5
     - 0.0
     - 510.4
     - 480.1
     - 338.6
   * - func
     - FF
     - hold
     - -0.3
     - -0.6
     - 47.8
     - 12.1
     - 10.6
   * - shift
     - SS
     - setup
     - 947.2
     - 0.0
     - 1588.6
     - 902.2
     - n/a
   * - shift
     - SS
     - hold
     - 15.8
     - 0.0
     - 97.9
     - 34.0
     - n/a
   * - shift
     - FF
     - setup
     - 1067.3
     - 0.0
     - 1803.1
     - 1033.1
     - n/a
   * - shift
     - FF
     - hold
     - -0.3
     - -0.6
     - 47.8
     - 12.1
     - n/a

The worst setup path across a boundary leaves a lane for the value merge::

     191.7  g_lane[0].u_lane/rst_val_n$_DFF_P_ -> u_val_merge.second_q[0]$_SDFFE_PP0P_
     214.9  g_lane[0].u_lane/u_off_fifo.off_tdata[39]$_DFFE_PP_ -> u_off_merge.g_lane[0].g_slot[1].offset_q[7]$_DFF_P_

and the worst hold path runs from lane 5's value FIFO into the merge
(47.8 ps at FF). No boundary path fails. The check fails on the two FF hold
rows, whose worst path stays inside the top, in the input stage of stream 2.
It runs from ``g_stream[2].g_used.u_in_stage.lane_tdata[222]`` to
``g_stream[2].g_used.u_in_stage.held_beat[220]`` with -0.3 ps.

The top's own flow showed 10.6 ps on estimated wires at ``5_1_grt``, so this
is a top hold repair to follow up once the top routes clean, not a budget
mismatch. The 150 drivers without parasitics are the unconnected ``CON``
outputs of 25 adder cells in each lane. No net is only partly annotated.

The check was seen to fail in two more ways. On the tree as it stands it
stops at once with ``build/tok_array/final.v is missing``. With an empty lane
netlist every session failed to link, and the comparison reported
``no flat figures`` for all four.

IR sum
------

The lane's sign-off report of the current DEF gives ``ir_drop_pct`` 2.617.
The top's report is from a run of the design and bench checks alone and
has no IR figure, so ``check-ir-sum`` fails. The lane alone is already over
its 0.75% share and over the whole 3% budget once the top adds anything.

The script was tried on made-up reports in ``build/checks/ir_trials``, each
recording the hash of a stand-in ``final.def``:

.. list-table::
   :header-rows: 1

   * - case
     - lane
     - top
     - result
   * - within
     - 0.700
     - 2.100
     - pass, sum 2.800
   * - over
     - 2.645
     - 2.000
     - fail, sum 4.645
   * - stale top report
     - 0.700
     - 2.100
     - fail, report not of the current ``final.def``

Summary
-------

``check-summary`` prints the floorplan check's lines on lane utilization
(53.03%), the seven channels (11.904 to 11.958 um, limit 12), the band
(47.862 um) and the keep-out, then the Vt mix of every final view and the
high-water marks of the latest workload log. The lane's ``final.v``,
``final.def`` and ``final.gds`` contain no SLVT cell (LVT is 4.6% of the
netlist's instances). It fails today on three counts:

* the floorplan check finds an M5 shape in the keep-out,
* the top has no final netlist, DEF or GDS,
* the only workload log (``build/signoff/tok_array/bench``) has marks of
  eight lanes, while ``tok_array`` now has six, so it predates the change of
  ``LANES``.

That log gives input FIFO marks of 128 to 130 beats, value 1 and offsets 64
in every lane, but they belong to the eight-lane run. The summary also fails
when a level's ``final.gds`` is older than its ``final.def``.

On a copy of the lane's ``final.v`` with one ``INVx2_ASAP7_75t_R`` changed to
its SLVT twin, the summary reported ``tok_lane: SLVT cells in the final
views`` and failed.

Not checked
-----------

ASAP7 has one set of extraction rules, so the SS and FF sessions read the
same parasitics and "max RC" and "min RC" differ only by the libraries. In
the flat run the port budgets count from the mean arrival over all registers,
the lanes' included, where the top alone counts its own registers. The
lanes' crossing bounds are applied to every ``clk``/``ring_clk`` pair, which
would also cover a crossing that the top added by mistake. The typical
corner was not run.
