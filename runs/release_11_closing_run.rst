Closing run release-11
======================

Release-11 is release 1.6's closing run. The machine was new, so every level
was built again from the committed files into one build folder: release
1.2's lane and array, the lane with ECO 1, lane B and array B, then ECO 2 on
release 1.2's array and on array B. Release 1.2's array and lane came out
byte for byte as before (the array's final DEF has the same SHA-256 as a
second build of commit c0e5c01 in a scratch worktree). No input of the lane
with ECO 1 or of lane B changed in this release, so their layouts are
release-10's.

The sign-off runs went one top at a time, in a clean checkout beside the
working one on the same build (an empty HOME was not used; the checkout's
HOME was the session's). The lanes ran first, both side by side.

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - commit
     - threads
     - minutes
     - verdict
   * - tok_lane_eco1
     - release bars
     - c0e5c01
     - 4
     - 24
     - PASS, 30 passed
   * - tok_lane_b
     - release bars
     - c0e5c01
     - 4
     - 24
     - PASS, 29 passed
   * - tok_array_eco1
     - record
     - caa6e75
     - 11
     - 42
     - PASS, 30 passed
   * - tok_array_eco1
     - release bars
     - caa6e75
     - 15
     - 33
     - PASS, 31 passed
   * - tok_array_b
     - record
     - 4817632
     - 15
     - 37
     - OPEN, 29 passed, clocks open as listed

Peaks are the machine's used memory, read every 10 s: 31.0 GiB while the
array's recording run went beside array B's flow and a function run of
release 1.2's array, 36.0 GiB while its release bars went beside ``make
eco-checks``, and 28.9 GiB for array B's recording run alone. The largest
single process of each top run held 15.9 to 19.9 GiB.

Verdicts
--------

::

   SIGNOFF PASS tok_lane_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tok_lane_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tok_array_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS tok_array_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN tok_array_b (not signed off): 29 passed; open: clocks; not applicable: antenna, rebuilt, faults, record

The first two lines are the lanes' release bars, then the array's recording
run and release bars. Array B's one open item is its port registers'
window (64.0 ps against 58.8 ps, 63.8 ps in release-10), which
``signoff/pending`` lists; its release bars were not run, since they let
nothing stand open. Release 1.2's lane and array were not signed off: the
array no longer ships. Its function run (lock, design, bench, coverage and
mutants) fails ``kept_bytes`` and with it coverage and mutants, which
``signoff/pending`` lists for CI.

The lanes' recording runs were not repeated: no input of theirs changed
since release-10, whose rows ``runs/signoff.csv`` keeps, and their release
bars compare every figure with those rows.

Figures against release-10
--------------------------

.. list-table:: The array that ships (sign-off, and ``make eco-checks`` where named)
   :header-rows: 1

   * - figure
     - release-10 (no ECO 2)
     - release-11 (ECO 2)
   * - setup at SS / hold at FF
     - +135.135 / +9.459 ps
     - +135.134 / +9.451 ps
   * - flat check, across a lane boundary, setup / hold
     - +181.6 / +12.6 ps
     - +161.2 / +12.6 ps
   * - IR, VDD / VSS; sum with the lane
     - 1.839 / 2.074%; 2.370%
     - 1.839 / 2.074%; 2.371%
   * - port registers from the mean at SS
     - 42.4 ps
     - 42.5 ps
   * - power at TT
     - 242.75 mW
     - 242.79 mW
   * - cells at synthesis / placed
     - 26,221 / 39,166
     - 26,419 / 39,227
   * - Vt mix of the routed netlist
     - 97.2% RVT, 2.7% LVT
     - 97.2% RVT, 2.7% LVT (1,075 LVT instances either way)
   * - lines / branches covered; mutants caught
     - 100 / 99.8%; 28 of 30, 19 of 20
     - 100 / 99.8%; 28 of 30, 19 of 20
   * - sustained workload; latency
     - 1.000; 24 cycles
     - 1.000; 24 cycles
   * - one lane through a 16 KB kept field; latency with every byte kept
     - not measured (0.973 and 116 cycles in the bench on release 1.2's merge)
     - 1.000; 24 cycles

The lane-boundary setup now ends in the ready logic that ECO 2 added: a
lane's ``val_tvalid`` reaches ``open_q`` through four gates, where it
reached it through two. The small moves of the IR sum, the port window and
power come from the 86 cells and the rerouted nets. ``make eco-checks``
passed but for ``check-eco-inputs``, which ``signoff/pending`` lists as
before.
