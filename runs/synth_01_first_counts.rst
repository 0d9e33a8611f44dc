First synthesis and the lane count
==================================

The first synthesis of the full RTL (commit dbbfb42, 4 threads, SS corner, RVT
and LVT only, registers kept) gave these counts:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flip-flops
     - clock gates
     - cell area (um2)
   * - ``tok_lane``
     - 42,230
     - 14,882
     - 323
     - 9,700
   * - ``tok_array``, ``LANES`` = 8, lanes as black boxes
     - 25,674
     - 12,464
     - 102
     - 4,756
   * - ``tok_array``, ``LANES`` = 6, lanes as black boxes
     - 20,433
     - 10,026
     - 78
     - 3,800

The lane's largest parts are the parse half (18,400 cells, of which 4,500 are
flip-flops holding the 256-bit beat at each stage and the end queue) and the
input FIFO (8,100 cells, most of them the 128 x 33 side-band). The first
estimate of 28,000 cells (specification, "Lane outline") counted neither the
side-band arrays at full size nor the inverters that the QN-only flip-flops
bring.

Totals against the 238,000 cells that the array was planned at
(specification, "Design point"):

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - total cells
     - distance from 238,000
   * - 6
     - 6 x 42,230 + 20,427 = 273,807
     - 35,807
   * - 7
     - about 7 x 42,230 + 23,000 = 318,600
     - about 80,600
   * - 8
     - 8 x 42,230 + 25,666 = 363,506
     - 125,506

We set ``LANES`` to 6, the nearest. The lane stays within its ceiling of 56,000
cells, and the top's own logic within 28,000. The throughput per array falls
to 6 x 27.2 = 163 GB/s, which the requirements accept. At the design point the
six lanes fill 75% of each output stream, which leaves the merges headroom that
eight lanes did not have. One run of the top bench's workload test with eight
lanes, on the RTL of commit dbbfb42 and before the bench was committed, gave
0.967 beats per cycle on its slowest lane, with every offsets FIFO full
(``OFF_LEVEL_MAX`` 64). That run is not in the run table, and its log is not
kept in the repository (it stands in the build folder as
``build/tb/array/run.test.workload.log``). The figure is therefore an
observation of that one run, not a recorded result.

The specification's planned lane size is corrected to 42,000 cells. The floor
plan keeps the lane 57 um tall and widens it to 326 um at 53% utilization.
Nothing was padded or cut.
