Closing run release-09
======================

Release-09 rebuilt every level from a clean checkout of commit 6659fca
with ``make signoff SIGNOFF_ARGS=--record RELEASE_JOBS=9`` (an empty HOME):
release 1.2's lane and top, ECO 1 on the routed lane and the array's GDS
and views around it, the whole sign-off of the four configurations one
after another, and the project's own checks on the levels that ship.
Derivative B is not part of it, since it stopped at its routing trial
(run record *Derivative B: lane B and the array's trials*).

The release bars ran beside it, in a second checkout of the same commit on
the same build, each configuration after its recording run had written its
row of ``runs/signoff.csv`` (``signoff run --release -j 6`` into folders of
their own). The array's was still running when release 1.4 landed; the 27 items judged by then passed and none failed, with drc and the record not yet judged.

Verdicts::

   SIGNOFF PASS tok_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tok_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tok_lane_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tok_array_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The first run of ``tok_array_eco1`` was killed by the kernel's
out-of-memory handler after its coverage item (16.4 GB resident), while
``tok_array``'s release bars and a CI run shared the machine::

   Out of memory: Killed process 1223 (python3) total-vm:21331912kB, anon-rss:16412256kB
   /bin/bash: line 2:  1223 Killed                  signoff run signoff/$config.toml -j 9 --record

``make signoff`` then ran the checks without the array's report, so the
flat check and the IR sum failed for want of it, and the target ended
failed after 120 minutes. The array's recording run was started again by
hand in the same checkout and build with ``-j 12`` and nothing else
running, followed by ``make eco-checks`` (35 minutes, then 12 minutes of checks). The figures below
come from that second run.

Release bars::

   SIGNOFF PASS tok_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tok_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tok_lane_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.2's and ECO 1's levels came out byte for byte as release-08 made
them: the lane's and the top's final DEF, GDS and netlist, ECO 1's lane
netlist and GDS, the lane's abstract and ECO 1's Liberty views have the
same SHA-256, and every sign-off figure of the lane and the top is equal
apart from the simulators' run times.

Changes since release-08
------------------------

``tok_array_eco1``'s frozen check starts from release 1.2's routed netlist
of the array and passes (R7-1). The flat check reads the top's hand-off
SPEF and counts the port budgets from sign-off's reference register (R7-3).
``make check-eco-array`` also compares the array's database and DEF byte
for byte. The sign-off settings moved the lane's IR feed points and the
array's bumps to files of their own, with the same content.

Own checks
----------

Scan shift passed through the lane's nine chains (1,837 flops on each
``clk`` chain, 1,839 on chain 5, 208 on ``ring_clk``) and the array's nine
(12,510 to 12,523 flops), with 0 mismatches. The four-state runs passed on
the patched RTL and the routed gates of both levels in three reset orders.
Flat timing, now on the top's hand-off SPEF with sign-off's reference
registers, read::

   mode   corner check       flat   flat TNS  boundary      lane       top
   func   SS     setup      135.1        0.0     181.6     160.1     135.1
   func   FF     hold         9.5        0.0      12.6      12.0       9.5
   shift  SS     setup      804.3        0.0     804.3     919.4    1807.1
   shift  FF     hold         9.5        0.0      12.6      12.0       9.5

The IR sum (2.371%: lane 0.297%, array 2.074%), the summary, the keep-out
(0 cells, 0 wires), the Vt mix (0 SLVT in every netlist, DEF and GDS) and
the read-back of the views that ship (stream and result inputs +9.7 and
+14.8 ps at FF) passed. ``make check-eco-array`` passed: the array's
database and DEF equal release 1.2's, and its GDS differs only in the lane
(202 cells compared). ``make check-eco-inputs`` failed as listed: no input
net gained a cell, but 267 of 357 input pins (265 at TT) read another
capacitance, by up to 0.874 fF.

Not checked
-----------

The chip-level read-backs of run handoff-01 were not repeated. Derivative
B's levels were not built in this run.
