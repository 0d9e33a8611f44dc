Own checks on derivative B's levels
===================================

The project's own checks ran on release 1.2 and ECO 1 alone. We made each
of them run on lane B and array B too, by handing the released rules B's
files, and ran them on lane B (run lane-b-02) and on array B's second
floorplan, where the lane grid starts east of the keep-out (top-b-10,
routed clean). The runs used a copy of the working build, four threads,
and lane B's sign-off run lane-b-03 for its IR figure. Array B had no
sign-off run yet. B's checks ran on commit 35689f4.

The targets
-----------

``make NAME-b`` runs the released check ``NAME`` in a make of its own with
B's files in place of the released levels', as ``make eco-checks`` does for
ECO 1, and ``make b-checks`` runs all of them with ``make
check-lane-tracks-b``. The names are ``check-scan-lane-b``,
``check-scan-top-b``, ``check-fourstate-lane-b``,
``check-fourstate-top-b``, ``check-floorplan-b``, ``vt-lane-b``,
``vt-top-b``, ``check-flat-timing-b``, ``check-ir-sum-b``,
``check-summary-b``, ``check-keepout-b`` and ``check-handoff-b``. The rules
live in ``flow/b/checks.mk``. ``B_SIGNOFF`` names the folder of B's
sign-off runs, ``FLOORPLAN_TOP_B_DEF`` the array's DEF for the floorplan
check (the placed one by default), ``TOP_B_NETLIST`` a placed array netlist
for scan shift and the four-state runs before routing, and
``B_HANDOFF_LEVELS`` the levels of the read-back.

For this the released rules take their output folders and a few inputs
from variables whose defaults are the old values, and the IR sum, flat
timing, summary and read-back scripts take another outline's run names,
sign-off folder and view folders as options. The floorplan check gained
B's rules (``--derivative b``), described below.

B's targets never start a stage of B's flow. Each one holds B's layouts
and views with ``-o`` in its own make, because make passes no ``-o`` on to
a make of its own. We learnt this the hard way: a first run of ``make
eco-checks`` with ``-o`` on the command line started the released lane's
synthesis and stages in our build copy, whose stamps predate the platform
path we ran with. The rebuilt files came out byte for byte as before, and
we stopped it at global routing.

The released checks are unchanged
---------------------------------

``make -n`` of 21 released targets (``checks``, ``eco-checks``, each check
on its own, ``check-eco-inputs``, ``check-eco-array``, ``vt-eco-lane``,
``check-lane-tracks-b``, ``ci-floorplan``, ``ci-vt`` and
``check-extract-locality``) prints the same 558 lines on commit 32b5fb7,
the one this change starts from, and on 35689f4.

We also ran ``make -k checks`` and the checks of ``make eco-checks`` with
its ECO 1 settings on commit b27fcc0 and again with this change applied
to it (now 9fb0607, since rebased onto commits that touch no check), with
the built files held. Both outputs agree line for line, apart from the
line numbers that make prints in its own error messages and the tool's
timings in the flat sessions' logs.

.. list-table:: Released checks before and after (run checks-b-01)
   :header-rows: 1

   * - check
     - before
     - after
   * - scan shift, lane and array
     - 9 and 9 chains, 0 mismatches
     - the same
   * - four-state, lane and top
     - pass
     - pass
   * - floorplan
     - 0 missed
     - 0 missed
   * - flat timing (release 1.2)
     - pass, +135.1 ps SS setup, +9.5 ps FF hold
     - the same
   * - keep-out
     - 0 cells, 0 wires
     - the same
   * - hand-off read-back
     - pass, stream inputs +9.7 ps at FF
     - the same
   * - IR sum, summary, and flat timing with ECO 1's settings
     - fail (no sign-off reports in the build copy)
     - the same failures
   * - check-eco-inputs
     - fail (267, 265 and 267 pins differ, up to 0.874 fF)
     - the same

Lane B
------

Every check of lane B passed (run checks-b-02). The read-back's figures
equal lane-b-03's sign-off (+171.5 ps setup at SS, +12.1 ps hold at FF)::

   8 chains on clk: 1837 1837 1837 1838 1837 1837 1837 1838, 1 on ring_clk: 208, 14906 flops
   all 9 chains shift the pattern
   tok_lane  func   ss          171.5      32.5      7180.4       40.0         53.9         88.8
   tok_lane  func   ff          533.7      12.1      7583.0       12.5         17.2         33.6

The floorplan check holds lane B to its own plan: the RAMs flush with the
north or the south edge, the input RAMs at the west corners and the output
RAMs at the east corners, the west and east pins on M6 only, the inputs in
the north 0.8 of the west edge and the results and ring in the south 0.8 of
the east edge. The four-state runs passed on the patched RTL and on the
routed netlist in all three reset orders, and neither netlist nor layout
holds an SLVT cell. The IR sum read 0.248% for lane B and failed for want
of the array's report.

Array B's floorplan
-------------------

For B the floorplan check reads the lane grid, row 0 mirrored, the
channels C0-1 and C1-2 and the east, south and north strips (each at most
12 um), and the band. A gap between the lanes and the west edge that is
wider than a channel is not a channel but the top's west area. The check
reports it on lines of its own, with its width, and passes it only if it
holds top logic (taps, fill and decap do not count) and if the keep-out
forces its width. The keep-out stands at 0.35 of the die's width, so each
micron of west area moves C0-1 one micron east and the keep-out 0.35 um.
The check works out the narrowest west area on the 0.192 um grid that
keeps the keep-out ``KEEPOUT_CHANNEL_GUARD`` (4 um) west of C0-1, and fails
a west area more than a channel wider than that. It also fails a keep-out
that leaves column 0's part of the band or comes within the guard of any
channel.

On top-b-10's placed and routed DEFs the check printed ``0 missed`` (run
checks-b-03). The routed one counts 13,685 top cells in the west area, the
placed one these::

   ok    array: west area 69.888 um, wider than a channel, holds top logic: 8320 top cells (taps, fill and decap aside)
   ok    array: west area 69.888 um, its width forced by the keep-out: at least 69.888 um puts the keep-out 4 um west of C0-1; more than a channel beyond that would be free width
   ok    array: keep-out inside column 0's part of the band: (200.428 125.260) to (240.428 165.260)
   ok    array: keep-out 4 um or more from every channel: 4.096 um from channel C0-1
   ok    array: clk under the middle column's lane clock pins (x 343.836): x 343.836

On the floorplan DEF itself (``2_1_floorplan.def``) the grid, channels,
band, keep-out and west area width pass, but no top cell and no pin is
placed yet, so the west area's logic and the pins miss there. That DEF
cannot show the west area holding logic, so the default is the placed DEF.

.. list-table:: The floorplan check on other inputs (runs checks-b-03 and checks-b-04)
   :header-rows: 1

   * - input
     - misses
   * - top-b-10, ``3_3_place.def`` and ``final.def``
     - none
   * - top-b-10, ``2_1_floorplan.def``
     - west area logic (no top cell placed), pins and clk (not placed)
   * - copy of top-b-10's ``3_3_place.def`` without the west area's 8,321
       logic cells
     - ``west area 69.888 um, wider than a channel, holds top logic: 0 top cells``
   * - copy of top-b-10's ``3_3_place.def`` with everything 13.824 um
       further east
     - ``west area 83.712 um, its width forced by the keep-out``, keep-out off
       its centre
   * - first floorplan (top-b-04's ``4_1_cts.def``) with everything 58.176 um
       east and its west strip's logic cells taken out
     - west area logic (0 top cells), keep-out off its centre, outside
       column 0's part of the band and over C0-1 by 11.988 um, result pins
   * - first floorplan (top-b-04's ``4_1_cts.def``)
     - keep-out outside column 0's part of the band, over C0-1 by 11.988 um,
       result pins
   * - top-b-05 (wider C0-1)
     - C0-1 17.364 um, band 50.528 um, keep-out over C0-1, result pins, clk

The first floorplan and top-b-05 also miss their result and ring pins,
because they were placed within 80 um around mid-height, and the settings
now keep them within the band's 48 um.

The bad copies were made in a scratch folder from the build's DEFs, and no
build result changed. Each failed with exit status 2 from ``make
check-floorplan-b FLOORPLAN_TOP_B_DEF=...``.

Array B routed
--------------

``make b-checks`` on top-b-10 (run checks-b-05) passed scan shift,
both four-state checks, the floorplan, Vt, the keep-out and the lane
tracks, and failed the read-back, the flat check, the IR sum and the
summary::

   8 chains on clk: 12510 12511 12510 12517 12510 12511 12510 12517, 1 on ring_clk: 1297
   all 9 chains shift the pattern
   cells inside: 0
   M1-M5 wires inside: 0
   6 lanes, 0 with pins off track: pass
   b-checks: failed: check-flat-timing-b check-ir-sum-b check-summary-b check-handoff-b

The read-back is a real miss. Every slack of the array's views is
positive (+53.7 ps setup at SS, +4.4 ps hold at FF), but the stream inputs'
hold at FF, tied to the earliest register within 5 ps of the mean clock
arrival, is under the 5 ps margin::

   near the mean at FF: 3272 registers, at FF -5.0 to +5.0 ps
   earliest at FF (early arrival): u_val_merge.g_lane[5].first_word[106]$_DFF_P_/CLK 283.4 ps
   stream-input hold at FF tied to u_val_merge.g_lane[5].first_word[106]$_DFF_P_/CLK: -5.8 ps at g_stream[4].u_in_stage.lane_tdata[113]$_DFF_P_/D

In release 1.2's array one register lies near the mean at SS, and in B's
4,552 do. We did not trace why the port hold repair left the stream inputs
short.

The flat check stopped at its first step for want of sign-off's record of
the array (``flat_sdc: no .../tok_array_b/report.json``), the IR sum read
lane B alone, and the summary found no workload run of the array. Each of
these fails until ``tok_array_b`` has a sign-off run.

Before the array was routed, scan shift and the top's four-state runs also
passed on top-b-06's placed netlist (``TOP_B_NETLIST``, run checks-b-06),
with the same chain lengths as the routed array.

What did not run
----------------

The flat timing of array B, the IR sum of both levels and the summary's
high-water marks wait for the array's sign-off run. Once it exists::

   make check-flat-timing-b check-ir-sum-b check-summary-b
   make b-checks

with ``B_SIGNOFF`` set where the runs are not under ``build/signoff``.
