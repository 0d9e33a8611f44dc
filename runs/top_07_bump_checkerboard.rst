Bumps on one checkerboard
=========================

Until now the top's IR sign-off put a VDD bump on every third crossing of a
VDD M8 strap with a VDD M9 strap, and a VSS bump on the same crossings of
the VSS straps. Each rail's bumps were 30.72 um apart, but a VDD and a VSS
bump stood only 4.5 um apart on the diagonal, which no bump map allows.

Change
------

The bumps now stand on one grid of sites 30.72 um apart in x and y, VDD and
VSS alternating as on a checkerboard, VSS at the south-west site. A site lies
between the two straps of an M9 pair (VSS 3.2 um west of VDD) and of an M8
pair, so the mesh of either rail passes under every site and the grid needs
no change. ``flow/top/bump_sources.py`` takes the bump pitch, the pad length
and the rail of the south-west site, and fails on a pitch that is no whole
multiple of the M8 and M9 pair pitches. It prints 126 VDD and 127 VSS bumps
(23 columns by 11 rows), each a 12 um pad as before, with sources 1 um apart
along its own rail's M9 strap, 1,627 and 1,639 points in all.

Each rail now has about half as many bumps as before, and the nearest bump
of the same rail is 43.4 um away on the diagonal.

Trials
------

Before the sign-off run, other maps were tried with sign-off's own IR script
from release-03 (the same layout and instance power), changing only the
sources (run top-bump-trials):

.. list-table::
   :header-rows: 1

   * - sites
     - pad
     - VDD
     - VSS
   * - 30.72 um
     - 12 um
     - 1.96%
     - 2.16%
   * - 30.72 um
     - 15 um
     - 1.77%
     - 2.14%
   * - 61.44 um
     - 12 um
     - 3.68%
     - 3.81%
   * - 61.44 um
     - 24 um
     - 2.91%
     - 3.14%

A pitch of 61.44 um fits the grid as well, but fails the top's 2.25% even
with 24 um pads, so a coarser bump map needs a stronger M8 and M9 mesh.
Taking VDD at the south-west site changed either rail by 0.02% at most.

Result
------

``signoff run signoff/tok_array.toml --only power,ir -j 4`` on the routed top
of release-03 (run top-bump-ir)::

   PASS  power        4 of 4 items passed, 462 s
   PASS  ir           2 of 2 items passed, 1570 s
         drop/VDD pass 1.9676 % (at most 2.25), 13.8 mV at g_lane[4].u_lane (463.147, 36.11)
         drop/VSS pass 2.1679 % (at most 2.25), 15.2 mV at g_lane[1].u_lane (124.651, 104.758)

.. list-table::
   :header-rows: 1

   * - figure
     - release-03
     - top-bump-ir
   * - top drop, VDD
     - 1.65%
     - 1.97%
   * - top drop, VSS
     - 1.87%
     - 2.17%
   * - lane and top, VDD
     - 1.95%
     - 2.26%
   * - lane and top, VSS
     - 2.08%
     - 2.38%
   * - ``make check-ir-sum`` (worst rails added)
     - 2.16%
     - 2.46%
   * - top power
     - 248.0 mW
     - 248.0 mW

The worst nodes are the same lane pins as before. VSS keeps 0.6 mV of its
2.25%. The lane's figures are those of release-02 (0.292% VDD, 0.210% VSS).

Not checked: the sign-off run wrote its report outside ``build/signoff``, so
``check-ir-sum`` was run on a copy of the tree that links that report in.
The whole run of the top is still to come.
