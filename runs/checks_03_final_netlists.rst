Own checks on the routed netlists of both levels
================================================

The project's own checks, run on the routed lane of commit 46d0d04 (its
sign-off run signoff-lane-05 passed) and the routed top of commit 5bbf010
(run top-route-08). Each figure below names its target; the commands are in
``checks.mk`` and ``flow/flow.mk``.

Flat timing across the hierarchy
--------------------------------

``make check-flat-timing`` runs one session a mode and corner. Each links the
top's ``final.v`` with the lane's ``final.v`` as a module and reads the top's
SPEF and the lane's SPEF of that corner under each of the six lane instances.
The column "lane" is the lane's sign-off report, and "top" is the flow's
final report of the top alone (extracted), since the top's sign-off run was
still going when this ran. Slack is in ps, and "boundary" is the worst path
through a lane pin.

::

   mode   corner check       flat   flat TNS  boundary      lane       top
   func   SS     setup      127.7        0.0     190.7     223.7     127.7
   func   SS     hold        29.7        0.0      74.3      31.7      43.7
   func   FF     setup      358.7        0.0     512.9     506.7     348.7
   func   FF     hold        12.7        0.0      27.7      12.0      16.8
   shift  SS     setup      722.5        0.0     722.5     899.0       n/a
   shift  SS     hold        29.7        0.0      74.3      31.7       n/a
   shift  FF     setup      960.3        0.0     960.3    1032.3       n/a
   shift  FF     hold        12.7        0.0      27.7      12.0       n/a
   flat timing: pass

The top's whole sign-off runs on the same layout, signoff-top-03 and
signoff-top-04, ran after this check. Their figures for the top alone stand
beside the flat ones here:

.. list-table:: Flat timing and the top's sign-off (ps)
   :header-rows: 1

   * - mode
     - corner
     - check
     - flat
     - top, flow's final report
     - top, sign-off (signoff-top-03 and -04)
   * - func
     - SS
     - setup
     - 127.7
     - 127.7
     - 136.2
   * - func
     - SS
     - hold
     - 29.7
     - 43.7
     - 43.6
   * - func
     - FF
     - setup
     - 358.7
     - 348.7
     - 350.2
   * - func
     - FF
     - hold
     - 12.7
     - 16.8
     - 16.2

The flat run and the flow's report agree on the top's worst setup at SS
(127.7 ps), where sign-off's own timing reads 136.2 ps. The flat hold at FF
(12.7 ps) is a path inside a lane and stays under both top figures. In
shift, sign-off reads the top's setup at 1,733.4 ps at SS and 1,898.0 ps at
FF (signoff-top-04). The flat shift setup is lower because it includes the
ring reset into each lane, described below.

The worst flat hold (12.7 ps at FF) lies inside a lane, where the lane alone
reads 12.0 ps, so no margin was lost at the boundary in this build. The
worst path through a lane pin keeps 27.7 ps of hold at FF and 190.7 ps of
setup at SS. The shift rows' worst setup is the ring reset into each lane's
synchronizer, bounded at 1,176 ps by the lane's clock-pair bound, which the
script repeats, and met by 722.5 ps.

Scan shift
----------

``make check-scan-lane SCAN_NETLIST=build/tok_lane/final.v``: the shift
simulation on the routed lane netlist, hold buffers included::

   8 chains on clk: 1837 1837 1837 1837 1837 1837 1837 1837, 1 on ring_clk: 207, 14903 flops
   chain 0 on clk: 1837 flops, 1846 bits checked, 0 mismatches
   ...
   chain 8 on ring_clk: 207 flops, 3476 bits checked, 0 mismatches
   all 9 chains shift the pattern

The bench was seen to fail on a netlist with a broken chain (run record
*Scan shift and four-state checks, first run*). The top's own segments are not simulated; their
stitching is checked by the floorplan check (each chain passes all six lanes
once) and by sign-off's equivalence, which holds scan_en at 0.

Four-state runs
---------------

``make check-fourstate-lane FOURSTATE_NETLIST=build/tok_lane/final.v`` and
``make check-fourstate-top``, from unknown states in each of three reset
orders. The top's gate-level run is new: the top's ``final.v`` with six
copies of the lane's ``final.v``::

   pass  lane_rtl together / core_first / ring_first
   pass  lane_gates together / core_first / ring_first
   pass  top_rtl together / core_first / ring_first
   pass  top_gates together / core_first / ring_first

Keep-out, floorplan, Vt
-----------------------

``make check-keepout`` on the routed top::

   keep-out (221.110 141.730) to (261.110 181.730) um
   cells inside: 0
   M1-M5 wires inside: 0

``make check-floorplan`` (on the placed levels): 0 missed; channels 11.904
to 11.958 um, band 47.862 um, six lanes R0, pins on their sides.

``scripts/vt_mix.py`` on the routed netlists and GDS: 0 SLVT instances in
each. Lane netlist 95.4% RVT and 4.6% LVT by instances; top netlist 97.5%
RVT and 2.5% LVT; the merged top GDS 97.2% RVT and 2.8% LVT.
