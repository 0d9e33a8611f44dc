CI sign-off runs side by side
=============================

CI ran its eight sign-off runs one after another, because in the first
full CI trial two at once ended with one crashing on a missing mutant log
(commit 79a79d4). That chain was nearly all of CI's time: in ci-20 the
longest check of each run adds up to 1,830 of its 1,854 s. We tried again
whether runs with their own ``--out`` folders in one checkout get in each
other's way, and watched what each writes outside its folder.

All trials ran on commit b27fcc0 in one checkout with ``build/`` linked to
a scratch folder, with signoff 1.6d. From ci-side-02 on, each run had a
mount namespace whose ``/tmp`` was a private folder, shared by the runs of
a trial, and a HOME shared by them too, both watched with inotify. The project tree and the
build folder were watched as well. A closing run and other work shared the
machine from ci-side-02 on, so the times below are no measure of a quiet
machine.

.. list-table::
   :header-rows: 1

   * - run
     - sign-off runs at once
     - result
     - time
     - load (mean)
   * - ci-side-01
     - the lane's function run (``--only lock,design,bench,coverage,mutants``), -j 12, with a TMPDIR and HOME of its own
     - PARTIAL, 5 passed
     - 123 s
     - 5.7
   * - ci-side-02
     - the same, -j 12, in the watched ``/tmp``
     - PARTIAL, 5 passed; 648 s of processor time, 2.7 GB at most
     - 146 s
     - 13.4
   * - ci-side-03
     - the lane's and the top's function runs, -j 6 each
     - both PARTIAL, 5 passed; the top 7.2 GB at most, the lane 2.1 GB
     - 215 s and 550 s
     - 15.6
   * - ci-side-04
     - the top's function run (-j 4) and early run on its netlist (-j 2),
       the lane's function run (-j 4) and early run on its placed DEF (-j 2)
     - all four PARTIAL with every check passed; 7.5, 1.4, 2.2 and 1.7 GB at most
     - 1,380, 292, 808 and 795 s
     - 28.0
   * - ci-side-05
     - the lane's design and bench, -j 4, TMPDIR set to ``/tmp/sub``
     - PARTIAL, 2 passed
     - 41 s
     - not logged

Memory is the sum of each run's processes, read every 5 s, so a shorter
peak can be missed.

None of the runs touched the project tree or the build folder outside its
own ``--out``. In ``/tmp`` they left only the compiler's temporary files and
make's jobserver pipe, whose names are made unique by their programs
(``ccXXXXXX.s``, ``GMfifo`` and the process number), and deleted them all.
Trial ci-side-05 shows that these go to ``/tmp`` whatever TMPDIR says: the
folder it named stayed empty. In HOME each run rewrote Yosys's command
history, ``.local/state/yosys/history``, through a temporary file named by
its process number and a rename. That is the one file the runs share, and
at worst a run's lines are lost from it.

Two and four runs at once did not collide, and neither did two runs of the
same configuration with different folders (ci-side-04). We could not bring
back the crash of commit 79a79d4. CI now gives each sign-off run an empty
HOME of its own, so the runs share no file at all. A TMPDIR of its own
would change nothing.

Two chains in CI
----------------

CI's eight sign-off runs now go in two chains side by side (commit
cdd7411): the tops' function runs on 8 cores, the lanes' function runs
and the early runs on 4. Run ci-chains-01 ran ``.ci/run`` on a clean clone
of commit cdd7411, with an empty HOME, beside a closing run's release bars
and other work, at a load of 27 on average (21 to 36, CI's own
included). It passed in 2,207 s and held 10.6 GB at most, with 7.6 GB of
the machine's memory still free at the lowest.

.. list-table:: Sign-off runs of ci-20 (one chain) and ci-chains-01 (two chains), in seconds
   :header-rows: 1

   * - run
     - ci-20, -j 12
     - ci-chains-01
   * - the top's function run
     - 498
     - 1,156 (tops' chain, -j 8)
   * - the array's function run with ECO 1
     - 515
     - 1,014 (tops' chain, -j 8)
   * - the lane's function run
     - 267
     - 747 (lanes' chain, -j 4)
   * - the lane's function run with ECO 1
     - 209
     - 575 (lanes' chain, -j 4)
   * - early, lane
     - 133
     - 364 (lanes' chain, -j 4)
   * - early, top
     - 56
     - 171 (lanes' chain, -j 4)
   * - early, lane B
     - 104
     - 242 (lanes' chain, -j 4)
   * - early, array B
     - 48
     - 70 (lanes' chain, -j 4)
   * - whole of ``.ci/run``
     - 1,854
     - 2,207

Ci-20's times are the longest check of each run, since a run's checks go
side by side; ci-chains-01's are each run's start and end, read every 5 s.
The tops' chain ended at 2,186 s and the lanes' at 2,206 s. At a load
nearly twice the machine's cores the runs took 1.5 to 3 times as long
as in ci-20, so this run tells only that the chains pass and fit in
memory, not how long CI takes alone.

Run ci-chains-02 ran ``.ci/run`` the same way on commit 0f5dd17 (ci.mk as
in cdd7411) once the machine was free, at a load of 2.4 when it started.
Other work joined it in its last three minutes, and the load, CI's own
included, was 11.3 on average and 21 at most. It passed in 992 s. The
tops' chain ended at 987 s and the lanes' at 982 s, so neither waits on
the other. CI held 9.9 GB at most, the top's function run 7.6 GB and the
array's with ECO 1 8.2 GB, and the machine kept 33 GB free at the lowest.

.. list-table:: Sign-off runs of ci-chains-02, in seconds
   :header-rows: 1

   * - run
     - chain and cores
     - time
     - longest check
   * - the top's function run
     - tops', 8
     - 462
     - mutants, 465
   * - the array's function run with ECO 1
     - tops', 8
     - 510
     - mutants, 513
   * - the lane's function run
     - lanes', 4
     - 254
     - mutants, 256
   * - the lane's function run with ECO 1
     - lanes', 4
     - 264
     - mutants, 269
   * - early, lane
     - lanes', 4
     - 142
     - sdc, 146
   * - early, top
     - lanes', 4
     - 66
     - sdc, 65
   * - early, lane B
     - lanes', 4
     - 159
     - sdc, 163
   * - early, array B
     - lanes', 4
     - 62
     - sdc, 66

The tops' chain starts ten seconds in, once the platform is made, and the
flows end beside the first sign-off runs. The two chains ending together
leave no room to cut B's early runs for time: they lie in the lanes'
chain, and the tops' chain alone takes as long.
