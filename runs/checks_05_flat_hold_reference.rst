Flat hold at FF against the top's sign-off
==========================================

Flat timing of release-07 reads +3.9 ps of hold at FF in the functional
mode, where the top's sign-off on the lanes' Liberty views reads +9.5 ps.
The two figures belong to different paths. Sign-off's worst path is a scan
shift inside ``u_off_merge`` (``offset_q[4]`` to ``offset_q[7]/SI``). The
flat worst path runs from the port ``rst_n`` to
``g_stream[4].u_in_stage.in_tready$_SDFF_PP0_/D``, which sign-off reads at
+11.5 ps. That path lies wholly in the top and passes no lane pin, so no
arc of the lane's Liberty view is on it.

Cause
-----

The port budgets count from the register nearest the mean ``clk``
arrival. Sign-off leaves the lanes out of that mean because they are
blocks, so it takes the mean over the top's registers (311.1 ps at FF) and
counts ``rst_n`` from ``u_val_slice.skid_data[424]``. The flat session
reads the same SDC with each lane linked as a netlist. About 88,000 lane
registers then enter the mean and outnumber the top's. OpenROAD put the
flat mean at 295 to 300 ps, and the reference register lies in a lane.
The launch edge of ``rst_n`` therefore comes 10.8 ps earlier in the flat
run::

   flat      280.6 ^ g_lane_3_u_lane/u_parse.u_end_queue.entry[5][133]$_DFFE_PP_/CLK
   sign-off  291.4 ^ u_val_slice.skid_data[424]$_DFF_P_/CLK

The rest comes from the top's SPEF. The flat check reads the top's
``final.spef`` from the placer-router at every corner, while sign-off
reads the open extractor's SPEF for FF. The placer-router reads the
``clk`` trunk lower in capacitance, as recorded in ``tools/README.rst``.
Here ``clknet_2_0_0_clk`` reads 15.3 fF against 17.8 fF, and the capture
edge arrives 2.1 ps earlier. The data path is 1.1 ps slower on the same
parasitics.

Slack in ps, path from ``rst_n`` to ``in_tready`` of stream 4, func, FF,
release-07.

.. list-table::
   :header-rows: 1

   * - figure
     - flat check
     - sign-off
     - difference
   * - launch clock at the reference register
     - 280.6
     - 291.4
     - -10.8
   * - data delay from the launch edge
     - 80.8
     - 79.7
     - +1.1
   * - data arrival
     - 361.4
     - 371.2
     - -9.8
   * - capture clock at ``in_tready/CLK``
     - 349.8
     - 351.9
     - -2.1
   * - data required
     - 357.5
     - 359.7
     - -2.2
   * - slack
     - 3.9
     - 11.5
     - -7.6

The two causes were taken apart in OpenROAD sessions on release-07's
build. The flat netlist on the open extractor's SPEF gave the capture edge
(351.9 ps) and the data delay (79.7 ps) of sign-off exactly, which leaves
the reference register as the only difference. The reference register
inside the lanes is not stable between timers. OpenROAD picked a register
in lane 0 on the placer-router's SPEF and one in lane 4 on the open
extractor's, and read -3.1 ps and -2.2 ps for the same path. The flat hold
of a port path is therefore no measure of the array's hold margin.

The lane's views
----------------

The lane's Liberty view was checked against the lane's own netlist and
hand-off SPEF at FF. The ``clk`` pin is given 5.39 to 6.01 fF on the rise
and 5.37 to 6.01 fF on the fall, where the net holds 3.30 fF of wire and
the root buffer's input 2.07 to 2.71 fF. The ``min_clock_tree_path`` arc
gives 105.04 ps at 10 ps input slew and 106.74 ps at 20 ps, against 105.06
and 106.77 ps to the earliest lane register. The
``max_clock_tree_path`` arc reads within 0.9 ps of the latest clock pin
(144.5 ps at 10 ps), and that count included the RAMs' clock pins. The
view states the load and the clock arcs that a chip's timer uses, and it
is not changed.

Not checked
-----------

Only the functional mode at FF was traced. Sign-off's worst path was not
found in the flat report, which lists five paths. The lane's data arcs
were not compared with the flat run. The OpenROAD flat sessions left 2,344
drivers without full parasitics, where the check leaves 150, so their
lane arrivals are approximate. The chip's hand-off SDC counts ``rst_n``
from ``u_val_merge.g_lane[1].first_word[52]``, another top register, and
that choice was not followed up.
