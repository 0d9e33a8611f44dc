Closing run release-06
======================

Release-06 rebuilt both levels from a clean checkout of commit 8fd272d with
``make signoff SIGNOFF_ARGS=--record`` (default thread counts, an empty
HOME), in 91.6 minutes. It carries the hand-off views of the record *Hand-off
views that read back as sign-off reads them* and the power mesh of the
record *Power mesh for bumps 61.44 um apart*; the top's clock tree is built
as in release-05.

Verdicts::

   SIGNOFF PASS tok_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN tok_array (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

The lane came out byte for byte equal to release-05's (DEF and GDS), so the
top's levels check stands on the released lane. The array's DRC is open on
M4.W.3 alone, 6,266 markers, all over the lanes' RAMs
(``make check-drc-rams``). The project's checks all passed but
``check-handoff``, so ``make signoff`` ended with ``signoff: failed:
checks``.

Figures
-------

.. list-table:: Top, release-05 against release-06 (sign-off unless named)
   :header-rows: 1

   * - figure
     - release-05
     - release-06
   * - setup SS / hold FF, func
     - +164.5 / +7.6 ps
     - +133.0 / +6.4 ps
   * - hold SS / TT
     - +32.4 / +21.5 ps
     - +25.3 / +16.8 ps
   * - shift setup at SS
     - +1,861.1 ps
     - +1,858.9 ps
   * - flat timing, setup SS / hold FF
     - +124.3 / +6.2 ps
     - +122.8 / +11.0 ps
   * - ``clk`` mean arrival SS / TT / FF
     - 454.6 / 344.0 / 282.1 ps
     - 477.8 / 363.8 / 300.1 ps
   * - skew of the top's registers at SS
     - 83.1 ps
     - 91.5 ps
   * - port registers from the mean at SS
     - 45.6 ps
     - 48.5 ps
   * - bumps, IR drop VDD / VSS
     - 30.72 um, 1.949% / 2.144%
     - 61.44 um, 1.839% / 2.073%
   * - IR drop of both levels (``make check-ir-sum``)
     - 2.441%
     - 2.369%
   * - power
     - 242.7 mW
     - 242.6 mW
   * - placed cells / hold cells
     - 40,324 / 2,443
     - 38,960 / 1,083
   * - M4.W.3 markers (tool item)
     - 6,717
     - 6,266
   * - Vt mix of the routed netlist
     - 97.3% RVT, 2.7% LVT
     - 97.2% RVT, 2.8% LVT, 0 SLVT

The mesh of 2 um M8 and M9 straps every 6.144 um was the only change to the
top's layout. The clock's mean arrival rose by 23 ps at SS and setup fell
by 31.5 ps; the same figures came out of the mesh's own trial (top-pdn-04),
and no run here separates their cause. The routed hold stage needed fewer
hold cells (1,083, all ends met at the margin).

Hand-off read-back
------------------

``make check-handoff`` read the views back in the open timer (func; shift
read the same hold and +6,956.7 to +7,400.9 ps of setup)::

   mode   corner  setup clk  hold clk  setup ring  hold ring  stream hold
   func   ss          133.0      25.3      4766.9       48.6         25.3
   func   tt          276.3      16.2      4989.5       28.7         16.2
   func   ff          342.3       6.4      5105.3       16.5          6.4
   within 5.0 ps of the mean at SS: 511 registers, at FF -0.8 to +6.3 ps
   within 5.0 ps of the mean at FF: 3789 registers, at FF -2.3 to +5.0 ps
   stream-input hold at FF tied to g_stream[1].u_in_stage.held_beat[28]$_DFF_P_/CLK: 4.4 ps at g_stream[0].u_in_stage.lane_tuser[43]$_DFF_P_/D
     under the margin of 5.0 ps
   hand-off read-back: FAIL

Against sign-off (+133.0 / +25.3, +275.5 / +16.8, +342.2 / +6.4 ps) the
read-back agrees within 0.8 ps. The stream inputs' worst hold, +6.4 ps with
the SDC's own register, falls to +4.4 ps with the earliest register near the
mean, 0.6 ps under the aim. The flow repairs hold to 5 ps over the
uncertainty with the register that it takes at the mean, and has no margin
for the stream inputs beyond it; that margin is the open part of R4-1, and
the check stays in as a failing one.

Release bars
------------

Run release-06-lane-release, ``signoff run signoff/tok_lane.toml --release``
on the same lane::

   SIGNOFF PASS tok_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run release-06-top-release, the same on the top::

   SIGNOFF FAIL tok_array (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

The array's release run fails only on the open M4.W.3 item, which the
release bars do not let stand open. Global routing ended, as in release-05,
with 1,481 tracks over on 735 gcell edges (1,652 on 786), and detailed
routing with 0 violations.

Not checked
-----------

The lane's hand-off views are as in release 1.0. DRC ran on 456 of the top's
2,277 windows, as sign-off draws them.
