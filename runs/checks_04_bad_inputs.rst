Own checks on bad inputs
========================

Each of the project's own checks was run once on a deliberately bad input
and once on the good one, on commit 2ceaa54 with the layouts of runs
route-05 (lane) and top-route-08 (top). The bad inputs were edited copies in
a scratch folder, so no committed file and no build result was changed.
Every check failed on its bad input with a message that names the fault,
and passed on the good input. No check was changed.

Floorplan and scan targets
--------------------------

``scripts/check_floorplan.py``, with the arguments of ``make
check-floorplan``, printed ``0 missed`` on the placed layouts (lane
utilization 53.03%, channels about 11.9 um, band 47.862 um, nine chains of
1,837 x 8 and 207 flops). Each bad copy below made it exit with status 1.

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - printed
   * - lane utilization
     - every tenth cell taken out of the floorplan DEF
     - ``MISS lane: floorplan utilization 53% within 0.5 point: 49.10%``
   * - macro orientation
     - one RAM turned from N to FN
     - ``MISS lane: 9 macros R0: u_in_fifo.g_ram\[0\].u_ram.u_macro FN``
   * - lane pin side
     - ``val_flush_ok`` moved to the west edge
     - ``MISS lane: pins on their sides: val_flush_ok``
   * - array pin side
     - ``clk`` moved to the north edge
     - ``MISS array: pins on their sides, streams beside their rows: clk``
   * - keep-out
     - one cell placed inside it
     - ``MISS array: no cell in the keep-out: g_stream\[0\].u_in_stage._0978_``
   * - channels
     - the east lanes moved 2 um
     - ``MISS array: middle channel at most 12 um: 13.958``
   * - band
     - rows 2 and 3 moved 1 um north
     - ``MISS array: band rows 1-2 48 um: 48.862``
   * - scan chain cut
     - one scan input disconnected
     - ``MISS lane: every scan flop on a chain: 13292 of 14903``
   * - chain count
     - settings copy with ``SCAN_CORE_CHAINS = 9``
     - ``MISS lane: chain 9 runs scan_in[9] to scan_out[9]: 0 flops``
   * - clocks on a chain
     - one core flop moved onto ``ring_clk``
     - ``MISS lane: chain 7 on clk only: clk ring_clk``
   * - routing layers
     - ``MAX_ROUTING_LAYER`` raised to M7 (lane) and M8 (array)
     - ``MISS lane: top routing layer in the settings: M7, must be M6``
   * - signal layers
     - one lane pin put on M7
     - ``MISS lane: signal pins and wires on M6 or below: M7``

Other checks
------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result on it
     - good input
   * - model unit tests
     - a model copy with the leftmost-first overlap rule reversed, and one
       that ignores NULL records
     - 2 of 13 tests failed in each (for example ``b'b' != b'|b'`` in the
       two-byte delimiter test)
     - 13 tests passed
   * - SLVT check of the platform
     - copies with an SLVT LEF, an SLVT macro in the RVT LEF, an SLVT cell
       in a Liberty file under a neutral name, and an SLVT filler in the
       cell lists
     - exit 1 on each, naming the file and the cell (for example
       ``names BUFx2_ASAP7_75t_SL``); the platform build stopped on the
       kit copy with the disguised Liberty file and installed nothing
     - ``171 files, 0 with SLVT``
   * - Vt report
     - a lane netlist copy with one flop changed to its SLVT twin
     - exit 1, ``SLVT cells: DFFHQNx1_ASAP7_75t_SL``
     - 0 SLVT in both levels' netlists
   * - equivalence
     - the lane netlist with one XOR2 changed to XNOR2 (``u_pack._06953_``)
     - exit 2 after 14.5 minutes, no answer, with the changed gate named as
       the suspect
     - equivalent in 23 s
   * - IR sum
     - the array's drop raised to 2.5%, and a lane DEF newer than its
       sign-off report
     - ``the levels' drops add up to 3.186 %, over 3.00 %``, and ``report.json
       is not of the current build/tok_lane/final.def``, exit 1 on each
     - pass at 2.900% (the worst rail of each level added)
   * - summary
     - floorplan output with a channel of 13.958 um, and with the keep-out
       lines removed
     - ``summary: fail``, and ``the floorplan check printed nothing on the
       keep-out``
     - ``summary: pass``
   * - keep-out
     - a cell moved into it, and an M3 segment drawn through it
     - ``cells inside: 1``, and ``M1-M5 wires inside: 1 _00006_/M3``
     - 0 cells and 0 wires
   * - M4.W.3 markers over RAMs
     - one marker added inside the keep-out, and a cut line
     - ``1 elsewhere``, and ``not a rule and a box``, exit 1 on each
     - 7,274 markers, all over a RAM

The equivalence run on the changed gate ended without a verdict rather
than with a counterexample. It still fails, because only a proof of
equivalence passes, but it shows that this netlist's proof needs a
counterexample search that the run did not reach in its time.

The scan shift checks were seen to fail on broken chains in their own runs
(the lane's in run record *Scan shift and four-state checks, first run*).
The array's check failed chain 5 with
6,270 mismatches when one top segment was cut, and chains 0 and 3 when the
scan inputs of two top flops on different chains were swapped.
