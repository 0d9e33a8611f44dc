Release runs on the new grid and the sustained-workload power
=============================================================

Run release-02 rebuilt both levels of commit 0c5703a from a clean checkout
with ``make signoff SIGNOFF_ARGS=--record``, after the lane's power had
moved to its sustained workload and the top's M7 landings to 9.6 um (run
record *Lane power from the sustained workload, and M7 landings every
9.6 um*). The lane's whole run passed. The top's run was stopped once its
electrical check had failed, the top's repair was given a slew margin
(commit 153e66b), and the top alone was built and run again (release-03),
followed by the project's own checks.

Lane, release-02
----------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1266 s
   PASS  ir           2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tok_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The layout is the one of release-01 byte for byte, with power 37.3 mW
(35.2 before, from the delimiter run) and a drop of 0.292% (0.686% before)
on the 748 feed points of the new landings.

Top, release-03
---------------

::

   FAIL  electrical   11 of 13 items passed, 470 s
           fail slew/func/SS: 4 pins over; worst u_val_merge.g_lane[1].u_second_gate.u_icg/SE 0.3282 ns (at most 0.32)
   FAIL  drc          3 of 5 items passed, 4502 s
           fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (11.90, 222.54) ...
           fail rule/M4.W.3: 7348 of ... [open: tool: ...]
   PASS  ir           2 of 2 items passed, 1984 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL tok_array (not signed off): 27 passed; failed: drc, electrical

Setup is +143.9 ps at SS and hold +16.1 ps at FF, the drop 1.65% on VDD
and 1.87% on VSS, and the power 248.0 mW with six lanes. The own checks
all passed: both levels' scan chains, the four-state runs, flat timing
(+143.4 ps setup at SS, +12.7 ps hold at FF), the IR sum (2.16% at most),
the floorplan, the keep-out, the Vt mix (0 SLVT) and the M4.W.3 markers
(7,348, all over a RAM).

Slew
----

In release-02 the same check found 24 pins over, on the ``scan_en`` tree
of the value merge (worst 0.3414 ns). The 15% margin at global route left
4 of them in release-03. The flow had read 126 ps at the worst pin, where
sign-off read 328 ps. The func constraints hold ``scan_en`` at 0, and the
timer then computes no slew on the nets behind it, so no repair of the
flow ever saw them. Freed from the case analysis on the same database,
the flow's timer read 339 ps and the same pins over the limit. The routed
hold stage now repairs slew with ``scan_en`` free (commit ae9c194). On the
rebuilt top it repaired one net, and sign-off's electrical check passed,
13 of 13, with slack, routing, placement and equivalence (run
top-eco-check). The lane does not set the repair, and its layout came out
unchanged byte for byte.

M4 spacing at the lane edge
---------------------------

The 4 markers of M4.S.2 lie at the west lanes' edge (x 11.905 um). The
top's M4 wire on the track beside an input pin ends at the lane's edge,
and the lane has an M4 via enclosure 37 nm inside on that same track. The
lane's abstract opens a window around each pin that also opens the
neighbouring tracks at the edge, so the router sees no obstruction there.
This was not seen on the old grid (signoff-top-04), and is not fixed yet.
The layout of commit ae9c194 has not had a DRC run.
