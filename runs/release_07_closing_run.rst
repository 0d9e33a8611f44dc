Closing run release-07
======================

Release-07 rebuilt both levels from a clean checkout of commit 35ec75a with
``make signoff SIGNOFF_ARGS=--record`` (default thread counts, an empty
HOME), in 81 minutes. It carries the landings of the record *Landings on
the RAMs' supply bars*, the lane views of the record *Lane hand-off views
from the open extractor* and the input hold window of the record *Hold of
the top's inputs against any register near the mean*. The top's floorplan,
power mesh and clock tree settings are those of release-06.

Verdicts::

   SIGNOFF PASS tok_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tok_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels are signed off. The array's DRC passed with no M4.W.3 marker,
and ``signoff/pending`` is empty. Every project check passed, so
``make signoff`` ended without a failure. The lane's DEF differs from
release-06's only in the landings on the RAMs' bars.

Figures
-------

.. list-table:: Top, release-06 against release-07 (sign-off unless named)
   :header-rows: 1

   * - figure
     - release-06
     - release-07
   * - setup SS / hold FF, func
     - +133.0 / +6.4 ps
     - +135.1 / +9.5 ps
   * - hold SS / TT
     - +25.3 / +16.8 ps
     - +36.0 / +19.7 ps
   * - shift setup at SS
     - +1,858.9 ps
     - +1,807.1 ps
   * - flat timing, setup SS / hold FF
     - +122.8 / +11.0 ps
     - +123.8 / +3.9 ps
   * - across a lane boundary, setup SS / hold FF (flat)
     - +155.5 / +12.0 ps
     - +191.5 / +8.2 ps
   * - ``clk`` mean arrival SS / TT / FF
     - 477.8 / 363.8 / 300.1 ps
     - 504.3 / 380.8 / 311.1 ps
   * - skew of the top's registers at SS
     - 91.5 ps
     - 80.0 ps
   * - port registers from the mean at SS
     - 48.5 ps
     - 42.4 ps
   * - IR drop VDD / VSS, both levels (``make check-ir-sum``)
     - 1.839% / 2.073%, 2.369%
     - 1.839% / 2.074%, 2.370%
   * - power
     - 242.6 mW
     - 242.7 mW
   * - placed cells / hold cells
     - 38,960 / 1,083
     - 39,166 / 1,227
   * - global route overflow
     - 1,481 tracks on 735 edges
     - 454 tracks on 269 edges
   * - M4.W.3 markers
     - 6,266
     - 0
   * - Vt mix of the routed netlist
     - 97.2% RVT, 2.8% LVT
     - 97.2% RVT, 2.7% LVT, 0 SLVT

The lane's sign-off figures equal release-06's (setup +160.1 ps at SS, hold
+12.0 ps at FF, 36.9 mW, 0.297% drop with one cut per landing).

The lane's views moved the top's placement, although no boundary arc moved
by more than 3 ps, and the top came out with a different tree and routes.
Global routing overflowed far less than in release-06, and no pin broke
the slew limit. The clock's mean arrival rose by 26.5 ps at SS, which the
release was not to let grow. The tree stage read 545.2 ps before the port
registers move, against 508.0 in release-06, and the same stage on
release-06's placement with the new views read 481.9 ps (top-tree-22). As
the record *Where the top's setup and clock insertion went with the new
mesh* finds for the mesh, the insertion follows the placement that the tree
builder is given. It stays listed under R4-2, now at 504.3 ps.

Hold at FF flat across the hierarchy fell to +3.9 ps, on a path inside the
top, against +9.5 ps with the lanes' views. It is still met, and it is the
least margin of any figure; which cell on that path reads differently flat
was not traced.

Hand-off read-back
------------------

``make check-handoff`` read both levels' views back in the open timer::

   level     mode   corner  setup clk  hold clk  setup ring  hold ring  stream hold  result hold
   tok_lane  func   ss          160.1      36.7      7243.9       46.9         62.8        113.9
   tok_lane  func   tt          421.4      23.2      7480.4       25.9         33.9         68.8
   tok_lane  func   ff          502.0      12.0      7607.0       13.1         15.5         43.2
   tok_array func   ss          135.1      36.0      4781.5       55.9         47.9         64.1
   tok_array func   tt          265.9      19.7      4983.0       32.4         24.4         33.2
   tok_array func   ff          339.9       9.5      5093.6       17.6          9.7         14.8
   no register within 5.0 ps of the mean at SS; nearest u_val_merge.g_lane[1].first_word[52]$_DFF_P_/CLK +8.2 ps
   near the mean at FF: 176 registers, at FF +2.0 to +5.0 ps
   stream-input hold at FF tied to u_val_slice.skid_data[424]$_DFF_P_/CLK: 9.7 ps at g_stream[1].u_in_stage.held_beat[252]$_DFF_P_/D
   result-input hold at FF tied to u_val_slice.skid_data[424]$_DFF_P_/CLK: 14.8 ps at u_val_slice.skid_valid$_SDFF_PP0_/D
   hand-off read-back: pass

Against sign-off (lane +160.1 / +36.7, +422.2 / +23.2, +502.2 / +12.0 ps;
top +135.1 / +36.0, +265.9 / +19.7, +339.9 / +9.5 ps) the read-back agrees
within 0.8 ps. Shift mode read the same hold at every corner.

Release bars
------------

Run release-07-lane-release, ``signoff run signoff/tok_lane.toml --release``
on the same lane, in 11 minutes::

   SIGNOFF PASS tok_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run release-07-top-release, the same on the top, in 34 minutes::

   SIGNOFF PASS tok_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels pass the release bars.

Not checked
-----------

DRC ran on 456 of the top's 2,277 windows and 40 of the lane's 198, as
sign-off draws them. The chip-level read-backs of run handoff-01 were not
repeated on these views.
