Array DRC over the lanes' RAMs, tried again
===========================================

The array's sign-off DRC fails rule M4.W.3 with 7,274 markers, every one over
a RAM inside a lane (make check-drc-rams). The lane's own run passes the same
shapes, because it takes each RAM, a black box with no layout, as its LEF
pins, so that the grid's M4 via enclosures stand on the RAM's supply bars.
The array's run reads the lane as a block with a GDS and does not do this for
the RAMs inside it. The item stays in ``signoff/pending`` with a reason that
starts with 'tool:'. This record gives two further attempts.

Release run on a clean checkout
-------------------------------

Run release-01 rebuilt both levels of commit 2ceaa54 from a clean checkout
(``make signoff``, 137 minutes) with sign-off 1.6d. The lane gave SIGNOFF
PASS, 27 checks passed, and its record check found the recorded figures
again. The array gave SIGNOFF OPEN, 28 checks passed and its record check
too, with the same drc item::

   OPEN  drc          3 of 4 items passed, 5754 s
           fail rule/M4.W.3: 7274 of 'M4 vertical width may not be an even integer
           multiple of its minimum width' ...

``make check-drc-rams`` on that run: ``7274 markers, 7274 over a RAM of a lane
(6 lanes, 9 RAMs each), 0 elsewhere``.

RAM cells drawn with their LEF pins
-----------------------------------

As a trial (run lane-pins-01, not committed), the lane's GDS merge drew the
metal of each RAM's LEF pins into the RAM cells, which the kit leaves empty,
so that the array's GDS would hold the bars that the enclosures stand on.
The lane's LVS passed on that GDS, and its DRC failed::

   fail rule/M4.S.2: 44 of 'Min. horizontal spacing between M4 : 40nm' at (260.77, 24.11) ...

Each marker lies inside a RAM's outline, between the end of the router's M4
wire onto a signal pin and the end of a supply bar 24 nm away, both drawn
where the RAM's LEF puts them. The lane's run does not count these for a
black box, and the array's run would count them as it counts M4.W.3. The
trial therefore moves the fault from one rule to another and was dropped.
The RAM cells stay empty.

Not tried: a layout of the RAMs of our own. The kit has none, and the real
RAM's layout replaces these cells at integration.
