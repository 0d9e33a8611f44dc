Hand-off views that read back as sign-off reads them
====================================================

Release 1.0 handed off views of the top that, read back with their own SDC,
missed hold at FF on a stream input by 2.0 ps (run handoff-02), where
sign-off kept +15.4 ps on the same path. The review took the cause to be
the spread of the registers around the mean clock arrival. This record
shows that the spread is small, finds the cause in the hand-off views
themselves, and gives the fix and the read-back of every view.

Cause
-----

The port budgets count from the register nearest the mean ``clk``
arrival, and the hold of a stream input moves one for one with that
register's arrival. Three things put the hand-off views' mean and
reference register off sign-off's, on release-05's layout:

* The hand-off SDC was written in a session at SS with no parasitics read,
  so its reference register (``u_val_merge.g_lane[5].first_word[111]``)
  was the one nearest the mean on ideal wires.
* It carried no port drivers. Without the budgets' ``BUFx4_ASAP7_75t_R``
  on ``clk`` the whole tree read 12 ps earlier at SS, and the stream inputs'
  data arrived earlier by the driver's delay.
* The placer-router extracted the hand-off SPEF with its own engine, with
  vias at 0 ohm, and read the ``clk`` trunk's nets up to 10% lower in
  capacitance than the open extractor that sign-off uses. With drivers
  restored the mean still came out 10 ps early at SS (444.4 against
  454.6 ps).

The spread that the review suspected exists but is small. The arrivals
of every register on sign-off's parasitics (record *Top clock tree:
arrivals by branch, and tree trials*) put the 314 registers within 5 ps of
the mean at SS between 7.1 ps before and 8.2 ps after the mean at FF.

Fix
---

* The top's hand-off SPEF comes from the open extractor on the final DEF,
  with each cut layer given the kit's via resistance first
  (``flow/common/handoff_spef.tcl``; tools/README.rst gives the figures
  that moved this step off the placer-router). The placer-router's own
  extractions for the routed stages take the via resistances too
  (``EXTRACT_CUT_RESISTANCE``).
* There is one SDC per mode and corner (``tok_array_func_ss.sdc`` and so
  on), each written in a session with that corner alone loaded and its
  SPEF read, so each names the register nearest the mean at its corner,
  as sign-off finds it. They keep the budgets' drivers and loads. The
  Liberty views are still written without drivers.
* ``scripts/handoff_readback.tcl`` reads the views back in the open timer,
  one corner a session, and ``make check-handoff``
  (``scripts/check_handoff.py``) runs it in both modes at SS, TT and FF and
  ties the stream inputs' budgets to the register near the mean that comes
  earliest at FF.

Read-back (run handoff-04)
--------------------------

Run handoff-04 built the views with this flow on release-05's layout
(trial checkout at commit def6fdc, whose top came out with the same DEF as
release-05) and read them back with ``make check-handoff``'s script. Sign-off
figures are ``signoff run signoff/tok_array.toml --only
slack,electrical,clocks`` on the same layout.

.. list-table:: Worst ``clk`` slack, func, ps
   :header-rows: 1

   * - corner
     - release-05 views, hand-off SDC (handoff-02)
     - views of handoff-04, their SDC
     - sign-off
   * - SS setup / hold
     - +156.3 / not read
     - +164.5 / +32.4
     - +164.5 / +32.4
   * - TT setup / hold
     - not read
     - +286.4 / +21.5
     - +286.4 / +21.5
   * - FF setup / hold
     - not read / -2.0
     - +355.0 / +7.6
     - +354.2 / +7.6

Shift mode read +6,986.5, +7,251.1 and +7,403.6 ps of setup and the same
hold as func at the three corners, and ``ring_clk`` met at every corner.
The SDCs name ``g_stream[5].u_in_stage.held_beat[291]`` at SS,
``u_val_merge.beat_data[510]`` at TT and
``u_val_merge.g_lane[1].first_word[77]`` at FF, the registers that sign-off
took at SS and TT (it took ``u_val_merge.beat_data[480]`` at FF, 0.6 ps
from the SDC's).

Stream inputs against the registers near the mean::

   11908 registers; mean arrival 454.6 ps at SS, 282.1 ps at FF, ratio 0.6207
   within 5.0 ps of the mean at SS: 314 registers, at FF -7.1 to +8.2 ps
   within 5.0 ps of the mean at FF: 4418 registers, at FF -5.0 to +5.0 ps
   earliest at FF (early arrival): g_stream[5].u_in_stage.held_beat[292]$_DFF_P_/CLK 255.8 ps
   stream-input hold at FF tied to g_stream[5].u_in_stage.held_beat[292]$_DFF_P_/CLK: 9.2 ps

With its own SDC the worst stream input keeps +16.1 ps at FF
(``in5_tuser[27]`` into ``held_beat[283]``), and +9.2 ps against the
earliest register within 5 ps of the mean at either corner, above the aim
of +5 ps. Tied to that register, the result input ``val_tready`` reads
+3.6 ps, which is outside the stream inputs' aim and is listed in the
integration notes.

Bad inputs
----------

``scripts/reference_spread.py`` stopped on arrival files of the two
corners that list different registers, and on a line without four fields.
The read-back stopped with an error when asked to tie the budgets to a
register in an SDC whose ``clk`` budgets had no reference pin. All three
exited 1.

Not checked
-----------

The lane's hand-off views are written as in release 1.0, with the
placer-router's extraction and vias at 0 ohm; the top's sign-off and flat
timing read the lane through them. The Liberty views were not read into a
chip-level timing run.
