Timing and electrical checks on the routed lane
===============================================

We ran the layout and timing groups of sign-off on the first routed lane
(``--only layout,timing``, 25 minutes). Placement, grid, macros, routing,
parasitics, power and slack passed. Five checks failed, four of them through
faults of the flow or of the configuration, which we mended as follows.

Ports without a buffer
   ``electrical`` found 14 ports that meet logic directly (``off_tready``,
   ``off_tvalid``, ``ring_rst_n``, the nine ``scan_out`` ports and two more).
   The clock tree stage now puts a buffer next to every port whose net touches
   anything but a register or a buffer, 352 ports in all, before the tree is
   built. Most are the ``val_tdata`` and ``off_tdata`` outputs, which an AO32
   drives straight from the output mux.

RAM clock pins on register leaves
   ``clocks`` read 128.4 ps of clock slew at TT, against 60 ps, on 211 of
   14,882 register clock pins. Every one of them shared a leaf with a RAM. A
   RAM clock pin loads 25 fF, and two RAMs with two pins each had been hung on
   the same BUFx4 leaf. Each RAM now gets a BUFx12f leaf of its own beside its
   clock pins, fed from the same net as the nearest register leaf. The worst
   clock pin then read 33 ps at TT.

Hold on extracted wires
   Hold at FF met by only 2.1 ps. Our repairs worked on placement and
   global-route estimates with a 10 ps margin, and extraction took 9 to 17 ps
   off that, mostly in the clock leaves. Raising the margin to 20 ps cost 9,866
   hold buffers (the repair's cap) and still ended at 3.2 ps. We went back to
   10 ps and added a stage after detailed routing that extracts, repairs hold
   at SS and FF on the extracted wires, and routes the touched nets again (about
   1,000 buffers and 2,100 nets, 15 seconds).

The SIMPLE RVT FF library twice
   ``corners`` found 29 cells defined twice at FF. The kit ships
   ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120`` and ``_250407`` as equal files,
   and the FF corner's glob took both. The FF corner in the sign-off
   configuration now names its RVT files one by one.

Scan port budgets
   ``sdc`` held the core chains' scan ports in ``func`` to the ring budget of
   2.0 ns, because the names ``scan_in[[0-7]]`` in the first port entry matched
   nothing (only ``*`` is a wildcard there). They are now listed bit by bit, so
   the 0.40 ns budget that the SDC gives them binds.

The fifth failure, IR drop, is not a flow fault and is still open (see the
run record *First whole sign-off run of the lane*).

.. list-table::
   :header-rows: 1

   * - check
     - first routed lane
     - after the changes (whole run)
   * - electrical, ports without a buffer
     - 14
     - 0
   * - clocks, worst clock-pin slew at TT
     - 128.4 ps (211 pins over 60 ps)
     - 31.8 ps
   * - slack, setup at SS (func)
     - +165 ps
     - +169 ps
   * - slack, hold at FF
     - +2.1 ps
     - +12.1 ps
   * - corners, cells defined twice
     - 29
     - 0
   * - sdc, scan port budgets in func
     - fail
     - pass
   * - ir, VDD
     - 2.64%
     - 2.62%

The numbers after the changes come from a layout of a newer synthesis of the
lane (42,211 cells), which also changed the core to 326.5 x 57.0 um.
