Closing run release-13
======================

Release-13 is release 1.7.1's closing run. The machine was new and its
build folder empty, so ``make eco`` and ``make b`` (``THREADS=8``, commit
d56086c, working checkout) built every level again from the committed
files: release 1.2's lane and array, the lane with ECO 1 and its views, ECO
2 and ECO 3 on both arrays, lane B and array B. Release 1.2's array came
out with the final DEF whose SHA-256 begins 97ddc19d, as in eco2-top. The
other outputs' first 16 hex digits of SHA-256, for the next comparison:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits)
   * - ``build/tok_lane/final.def``
     - ef63929d897da06d
   * - ``build/eco/tok_lane/final.def`` / ``final.gds``
     - 99aab6ab04bcb68e / 842ee71267bb553b
   * - ``build/eco3/tok_array/final.def`` / ``final.gds``
     - 02fbbf98bea4d09a / 1c00b658ce6c66c5
   * - ``build/tok_lane_b/final.def``
     - e976aa76689f6333
   * - ``build/eco3/tok_array_b/final.def``
     - 17f7dac9d5546851

The sign-off runs went through ``scripts/closing_run.py`` in a clean clone
at d56086c on the same build (its slots are worktrees of that commit), with
``--cores 15 --slots 3 --memory 40``, without ``--record``: each whole run's
record check compared its figures with ``runs/signoff.csv``. Peaks are
those that the script measured for each run's processes.

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - threads
     - minutes
     - peak GiB
     - verdict
   * - tok_lane_eco1
     - whole
     - 5
     - 19.1
     - 13.1
     - PASS, 30 passed
   * - tok_lane_b
     - whole
     - 5
     - 19.8
     - 12.1
     - PASS, 29 passed
   * - tok_lane_b
     - release bars
     - 5
     - 19.8
     - 12.9
     - PASS, 29 passed
   * - tok_lane_eco1
     - release bars
     - 5
     - 21.2
     - 12.2
     - PASS, 30 passed
   * - tok_array_eco1
     - whole
     - 15
     - 33.6
     - 35.4
     - PASS, 31 passed
   * - tok_array_eco1
     - release bars
     - 15
     - 31.6
     - 33.2
     - PASS, 31 passed
   * - tok_array_b
     - whole
     - 15
     - 37.4
     - 31.5
     - OPEN, 30 passed, clocks open as listed (63.6 ps)

Array B's release bars were stopped 16 seconds in: its whole run is OPEN by
a listed item, which the release bars do not let stand.

Verdicts
--------

::

   SIGNOFF PASS tok_lane_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tok_lane_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tok_array_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS tok_array_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS tok_lane_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tok_lane_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN tok_array_b (not signed off): 30 passed; open: clocks; not applicable: antenna, rebuilt, faults

Each configuration's whole run comes first, then its release bars. Array
B's open item::

   OPEN  clocks       15 of 16 items passed, 2235 s
           fail port_skew/func/SS/clk: 0.063565 ns (at most 0.0588), g_stream[2].u_in_stage.in_tready$_SDFF_PP0_/CLK at 0.5711, mean 0.5075; 8 of 4773 port registers over

Figures
-------

Every figure that ``runs/signoff.csv`` records for the four configurations
came out equal to its last digit (record checks, and a comparison of each
report's figures with the file's rows). The array with ECO 3: setup
+108.598 ps at SS, +254.075 at TT and +331.729 at FF, hold +9.461 ps at FF,
port registers' window 42.6 ps (0.042575 ns), IR 2.074%, 242.9 mW, 26,282
cells at synthesis and 39,296 placed, 100% of lines and 99.8% of branches,
28 of 30 and 19 of 20 mutants. The lane with ECO 1: setup +160.1 ps, hold
+12.0 ps, IR 0.297%, 36.9 mW, 100% and 99.7%, 30 of 30 and 19 of 20. Lane
B: setup +171.5 ps, hold +12.1 ps. Array B: setup +55.5 ps, hold +4.2 ps,
window 63.6 ps, IR 1.482%, 246.9 mW. The benches ran with the register-read
checker (run record *Register reads: the bits that a row does not list*) in
every bench, gate-level, coverage and mutant run.

``make eco-checks`` (working checkout at 78d157b, whose uncommitted edits
were documents only, beside array B's whole run) passed every check but the listed ``check-eco-inputs`` (267 of 357
input pins, up to 0.874 fF): flat timing +108.9 / +9.5 ps and across a lane
boundary +108.9 / +12.7 ps, the IR sum 2.371%, the summary, the keep-out (no
cell, no M1-M5 wire), the hand-off read-back (stream and result inputs'
hold at FF +9.7 and +19.2 ps), scan shift through the lane's 9 and the
array's 9 chains with 0 mismatches, the four-state runs of both levels' RTL
and routed gates in three reset orders, the GDS against release 1.2's cell
by cell, the Vt mix (0 SLVT) and ``check-bench-extra`` (``kept_pair`` at
1.000). The summary took its FIFO high-water marks from array B's workload
run, the first that its pattern finds; B runs the same RTL and bench as the
array with ECO 3.

``make b-checks`` (working checkout at 78d157b, as above) passed every
check: flat timing +55.4 / +4.2 ps and across a lane boundary +89.2 /
+25.6 ps, the IR sum 1.730%, the summary, the keep-out, the hand-off
read-back (stream and result inputs' hold at FF +13.3 and +34.3 ps), scan
shift through both levels' chains with 0 mismatches, the four-state runs
and every lane's pins on the array's tracks.

What was not run: array B's release bars (stopped, as above), and
``kept_pair`` at gate level or in sign-off's bench, whose lists are full at
twelve runs.
