Lane power from the sustained workload, and M7 landings every 9.6 um
=====================================================================

Until commit 2ceaa54 the lane's sign-off took its activity for power from
the first bench run, the delimiter run, because the configuration named no
workload. The requirement is that the sustained workload gives the activity
for power. In the lane bench that is the counters run, in which the lane
takes one beat per cycle with its outputs ready for 20,000 cycles and more
than 65,536 beats in all. The configuration now names it.

Lane power and the top's drop
-----------------------------

A trial of the lane's power and IR checks with the counters run (run
lane-power-trial, on the routed lane of commit 46d0d04) gave 37.3 mW at TT
against 35.2 mW from the delimiter run, of which 21.6 mW are the RAMs. The
lane's drop rose from 0.686% to 0.724% of its 0.75%.

The top takes each lane's power from the lane's run. With 37.3 mW a lane,
the top's power and IR checks on the layout of run top-route-08 (run
top-power-trial) failed::

   fail drop/VDD: 2.273 % (at most 2.25), 15.9 mV at g_lane[4].u_lane (463.147, 36.11)
   fail drop/VSS: 2.3461 % (at most 2.25), 16.4 mV at g_lane[5].u_lane (463.147, 104.758)

The worst nodes are the lanes' own supply pins. In the voltage map of
signoff-top-03 (lanes at 35.2 mW) they were 12.5 to 15.5 mV down, and the
top's cells in the channels at most 7.0 mV. The lane's current reaches
the mesh through its M6 pins and the top's M7 straps that land on them,
19.2 um apart for each net, so the drop is mostly along the M6 pins between
two landings. The lane's own figure has the same cause, since its sign-off
feeds it only at those landings.

Change
------

``PDN_M7_PITCH`` is 9.6 um, which puts an M7 strap of each net every
9.6 um over the lanes, and the lane's feed points follow the new landings
(748 points, written by ``flow/lane/ir_sources.py`` from the array's grid).
The M7 straps then take 11% of the M7 tracks over the lanes, where the top
routes only on M7.

.. list-table:: Trial runs on commit 2ceaa54 with the new pitch
   :header-rows: 1

   * - figure
     - M7 19.2 um (top-route-08)
     - M7 9.6 um (top-route-09)
   * - top drop, VDD and VSS
     - 2.27% and 2.35% (fail)
     - 1.66% and 1.87%
   * - lane drop, worst rail
     - 0.724%
     - 0.292%
   * - setup at SS, hold at FF (flow's final report)
     - +127.7 ps, +16.8 ps
     - +143.9 ps, +16.1 ps
   * - router violations, antenna faults
     - 0, 0
     - 0, 0
   * - hold buffers in the netlist
     - 15,166
     - 14,246
   * - top power with six lanes at 37.3 mW
     - 246.4 mW
     - 246.5 mW

Run top-route-09 was routed with four threads in a scratch checkout.
Global routing left one track short on one edge, which detailed routing
cleared. The figures of the release run, built from the committed files,
stand in the README and in ``runs/runs.csv``.

Not checked in these trials: DRC and LVS of the new grid, and timing of the
new layout at sign-off. The release run checks both.
