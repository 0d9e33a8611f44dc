Lane IR drop and rebuild on the current RTL
===========================================

The lane was rebuilt from synthesis on the current RTL with two changes that
bring its static IR drop under the 0.75% that it gets of the 3% budget. The
RAMs now count only their IR figure from the requirements, and the power grid
is denser over the two RAM rows. The pins and the outline did not change, and
the M6 supply pins are where they were, so the array's M7 landings and the feed
points in the sign-off configuration still hold (``ir_sources.py`` gives the
same 187 points a net from the new DEF).

Cause
-----

Sign-off adds ``power.macro_mw`` to whatever a RAM's Liberty gives, and the
fakeregfile Liberty already gives about 4.7 mW a RAM (1.3 pJ on each edge of two
clock pins, and 0.13 mW of leakage). The nine RAMs came to 63.9 mW of the lane's
77.2 mW, where the lane's locked limits give 21.5 mW (2.5 mW for each of the
eight 128x64 RAMs, 1.5 mW for the 64x64). With the RAMs at their planned figure the
drop was still well over the limit, because the lane grid has one M5 pair every
5.4 um. A RAM reached the M6 pins through the one or two pairs that cross it,
and the cells beside the RAMs through their rails to the nearest pair. The west
end is the worst place: with the east column's landings the first M7 strap
lands 17.4 um in, beyond ``u_in_fifo.g_ram[0]``, so all of that corner's
current runs west along the M6 pins.

Fix
---

The platform script now writes a copy of each RAM's Liberty without its power
groups and leakage (``lib/no_power/``, timing line for line the same, as the
copy's first line says). The sign-off configuration names these copies under
the RAMs' ``[[macro]]`` entries, so each RAM counts its locked figure alone.
The flow keeps reading the kit's copy.

In the lane grid, the M6 pins and the 0.12 um M5 pairs at 5.4 um stay as they
were. Over the RAM rows (from the core edge to the end of the west RAMs, and
from the pin channel of the first east RAM to the core edge) three more M5
pairs of 0.216 um go between each two of the lane's, so the rows reach M6 every
1.35 um. The RAM grid has its own 0.216 um M5 pairs every 1.08 um over each
macro, joined to the M4 bars below and to the M6 pins above. They start 0.6 um
in from the RAM's west edge, clear of the signal pins there, and take the place
of the lane straps over the macro and its halo. The row bounds come from the
RAM positions in the database, so a moved RAM moves its straps too.

We compared the variants with our own static solve of the routed lane (the
same solver and resistances, the workload's instance power, RAMs at the locked
figure), then judged the chosen one with sign-off. Wider M6 pins helped too
(0.544 um pins with 2.7 um M5 pairs gave about 0.65%), but they would have
moved the pin centres, so they were left out.

Results
-------

Sign-off's ``--only power,ir`` on the rebuilt lane::

  power total pass 35.17 mW on the run test=delims, mode func, corner TT
  ir drop/VDD pass 0.686 % (at most 0.75), 4.8 mV at clkbuf_ram_0 (4.428, 55.35)
  ir drop/VSS pass 0.50657 % (at most 0.75), 3.55 mV at clkbuf_ram_0 (4.428, 55.08)

The RAMs come to 21.52 mW, which is the 21.5 mW of the limits plus the
switching of the nets that they drive. Their Liberty part is zero. With the
west column's landings (first strap 10.3 um in, from ``ir_sources.py
--column 11.904``, in a copy of the configuration outside the repository) the
drop is 0.422% on VDD, at ``u_val_fifo.g_ram[3]``, and 0.388% on VSS.

.. list-table::
   :header-rows: 1

   * - figure
     - route-05 (before)
     - this run
   * - cells after synthesis
     - 42,211
     - 42,211
   * - setup slack, func SS (ns)
     - 0.169
     - 0.224
   * - hold slack, func SS / FF (ns)
     - 0.034 / 0.012
     - 0.032 / 0.012
   * - setup slack, shift SS (ns)
     - 0.902
     - 0.899
   * - power (TT, workload)
     - 77.2 mW, 63.9 mW in the RAMs
     - 35.2 mW, 21.5 mW in the RAMs
   * - IR drop VDD / VSS, east landings
     - 2.62% / 2.33%
     - 0.686% / 0.507%
   * - IR drop VDD / VSS, west landings
     - not run
     - 0.422% / 0.388%
   * - global route overflow, router violations, drc markers
     - 0, 0, 0
     - 0, 0, 0
   * - utilization
     - 63.3%
     - 63.7%
   * - wire length
     - 323,217 um
     - 328,630 um

Our own solve of the old grid, with the RAMs at their locked figure, read 1.47%
on VDD and 1.41% on VSS. On the new layout it agrees with sign-off to 0.01 mV,
but on the old one it read 21.7 mV where sign-off read 18.3 mV, so it runs high
where the drop sits inside a RAM.

The whole run
-------------

The whole run (``-j 8``, 26 minutes) passed every check but the record::

  SIGNOFF OPEN tok_lane (not signed off): 27 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Gate-level simulation now passes all 20 runs, with the bench that judges
outputs only after reset. Timing is met at SS and FF in both modes. The worst
setup path at SS is 0.224 ns, and hold is 0.012 ns at FF, against the 10 ps
hold margin that is kept for the array's flat timing. The drc check passes,
with 24,531 markers of the rules that stock blocks break too (17,833 before),
most likely from the extra supply vias. A second whole run with
``--record`` (23 minutes) wrote the lane's 14 figures to ``runs/signoff.csv``.
It passed the same 27 checks and failed only the record, on the pending row
for the missing record row, which is now removed::

  fail pending/*: nothing fails under the pending row tok_lane:record: remove the row
  note: 14 figures were written to runs/signoff.csv, not compared

Note that the rtl check's proof is not complete. 44 of 46,522 compare points
(``u_parse.u_select.offset_kept_count[*]`` and others) rest on 20,000 random
cycles, in both runs.

Hand-off
--------

The hand-off views were written again from the new database. The abstract's
pin windows now clear each signal pin by 0.08 um instead of 0.05 um, because
the array's wires meet these pins beside wide metal, where M4 to M6 ask for
0.072 um of spacing. The array has not yet been routed on this abstract.

Checks
------

The platform script stops when two dated copies of a Liberty file differ
(seen on a kit folder with two unequal ``SIMPLE_RVT_FF`` files: ``differs from
..._211120.lib.gz: the kit has changed, pick one by hand``). ``ir_sources.py --column`` exits with
``no column of tok_lane at x 200.0`` for an x where no lane is placed.

Not checked here: no whole run has been made since the pending rows for the
IR drop and the record were removed, so the verdict SIGNOFF PASS is expected
but was not seen. The margin is 0.064 percentage points on VDD at the west
corner, so a denser clock tree or more hold buffers there will show first in
that corner. Current density is not judged by sign-off and was not looked at.
