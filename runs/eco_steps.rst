.. ------------------------------------------------------------------
.. eco_steps.rst   ECO steps that stopped or went on without a word
.. ------------------------------------------------------------------

ECO steps: limits after power recovery, hold failures and Metal2 notches
========================================================================

1. Cause and fix
----------------

Round two's power recovery (``ECO_RECOVER_POWER`` in
``flow/scripts/eco.tcl``) sizes cells with setup slack to spare down
without regard to load and slew limits. On run core-q and again on run
core-r it left 19 drivers over their load limit (``wire8212/X`` at 480 fF
against 300 fF, a ``sg13g2_buf_1``), which the limit step repaired one
size up after the setup repair. After the recovery, ``eco.tcl`` now reads
the timer's violators of ``max_capacitance`` and ``max_slew``, and every
driver of such a pin that the recovery resized gets its earlier cell
back. Where the pin was within its limit before the recovery, so does a
resized driver of that cell's inputs, whose slew it passes on. This
repeats until no such driver is left, and the log gives the count and
the violators before and after.

The limit step (``flow/scripts/limit_drivers.tcl``) read only the worst
pin of each check, and a pin whose driver could not be sized (an SRAM
output, a cell without a larger size) ended that whole check. In round
two of run core-r the load check stopped at
``g_history[3].u_hist_port/u_sram/u_macro/A_DOUT[8]`` (0.0643 pF against
0.0640 pF). Such a pin is now logged as passed over, the next worst pin
of its check is read (``report_check_types -max_count``), and the pins
passed over are listed when the step ends. With no pin passed over, the
reports and the edits are those of before.

``eco.tcl`` caught an error of the hold repair, printed it and went on to
routing with the repair half done. A failed hold repair now stops the
stage (``FLW-0975``). So does an endpoint left under 0 ns after the repair
(``FLW-0976``), which the resizer reports only as ``RSZ-0064`` when the hold
margin is not zero. An endpoint between 0 ns and the margin is logged,
and the stage goes on.

Run core-o's routed base had one M2.b marker that the router's own check
passed: a notch of 0.2099 um inside the Metal2 of
``g_slice[2].u_slice/acc_a[193]``, where a Metal2 wire lay 5 nm off the
track of its Via1 and Via2. ``flow/core/eco_reroute.txt`` named that net
by hand, and round one routed it again. It is replaced by a check on the
database (``flow/scripts/metal2_notches.tcl`` with
``metal2_notches.py``). Each routed signal net's Metal2 is decoded from
its wire (segments with their extensions, via pads and patches) into
boxes, and KLayout merges the boxes of each net and applies the deck's
M2.b check to them (``space`` with the Euclidean metric, the value
``Mn_b`` from the kit's rule table). ``eco_edit.tcl`` routes the nets
found again in every round, checks them once more after routing and
warns of any left (``FLW-0982``). ``ECO_METAL2_NOTCHES = 0`` leaves the
check out. Spaces between two nets are left to the router, which checks
them.

The Makefile changes only where the list was named: ``ECO_REROUTE_FILE``
and its comment are gone, round one's ``eco_edit`` call no longer passes
it, and ``ECO_SCRIPTS`` lists ``flow/scripts/metal2_notches.tcl`` and
``flow/scripts/metal2_notches.py`` in its place.

2. Metal2 check
---------------

Every run below was made on a private copy of run core-r's build, with
the scripts of this branch.

On run core-r's routed base (``base/6_final.odb``) the check reads 71,206
nets with two or more Metal2 boxes in 28 s and finds none. The boxes were
compared with the Metal2 (10/0) of that base's GDS. Every box lies inside
it, and the only GDS Metal2 that touches the boxes without being in them
is 1,648 shapes, the SRAMs' signal pins, which the check does not read.

Run core-o's database no longer exists. On run core-r's base the net
``g_slice[2].u_slice/acc_a[193]`` is routed elsewhere (its Metal2 runs on
x = 659.52, 678.24, 684.00, 689.76 and 696.96 um), and the GDS window of
core-o's marker holds no Metal2 of it. The bad input is a copy of that
base with the net's wire replaced by core-o's arrangement at
(678.24, 1540.14): a Metal2 wire on x = 678.235 with a Via2 at its lower
end, a Via2 at its upper end on x = 678.24, and a Via1 20 nm below that
Via2. The check finds that net alone, with core-o's corner-to-corner pair
(0.205 um across and 0.045 um up)::

    metal2_notches: g_slice\[2\].u_slice/acc_a\[193\] at (678.135,1540.11;678.135,1540.11)/(678.34,1540.155;678.34,1540.155)
    found 1 nets in 24 s: {g_slice\[2\].u_slice/acc_a\[193\]}

``metal2_notches.py`` alone was run on a box file with a line of five
numbers and on a kit path that does not exist; both stopped KLayout with
exit code 1, which ``metal2_notch_nets`` turns into ``FLW-0979``.

Round one's ``eco_edit.tcl`` ran in the flow on the copy of run core-r's
base (variant ``eco_trial_edit``, three threads) and logged::

    eco_edit: 0 nets with a Metal2 notch under M2.b routed again

It was stopped in its antenna reroute to free the threads for the round
two trial, so its database was not compared with run core-r's round one.

3. Hold repair
--------------

The hold block of ``eco.tcl`` was run by a scratch script on run core-r's
round four (``eco4/5_route.odb`` with sign-off's SPEF of round three, one
thread), which evaluates the block's text taken from ``eco.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Bad input
     - Result
   * - Hold uncertainty 1 ns, every buffer and delay cell dont_use
     - ``[ERROR RSZ-0022] no buffers found.``
       ``[ERROR FLW-0975] eco: hold repair failed: RSZ-0022``
   * - ``set_min_delay 20`` to ``u_time_pulse/tpulse$_DFF_PN0_/D``
     - ``[WARNING RSZ-0064] Unable to repair all hold checks within margin.``
       ``[ERROR FLW-0976] eco: 1 hold endpoints under 0 ns after repair, worst -19.4901 ns``

Both stopped the stage. On run core-r every round's hold repair ended at
or above its margin, so none of its rounds would have stopped.

4. Round two trial
------------------

Round two was run again from run core-r's own ``eco2_edit`` database,
on sign-off's SPEF of its round one, with the Makefile's settings
(variant ``eco2_trial``, four threads), and finished with the recipe's
fill, report and GDS steps. Power recovery made the same 965 changes as
on run core-r. No pin was over a limit before it; after it, 36 drivers
went back to their earlier cells (18 ``sg13g2_buf_1`` to ``buf_4``, 8 to
``buf_8``, 4 of them from delay cells, 5 scan flops, 2 inverters, 3 to
``buf_2``)::

    eco: wire8188 back from sg13g2_dlygate4sd3_1 to sg13g2_buf_8 after power recovery
    eco: 36 drivers sized back after power recovery; 0 pins over a limit, 0 before recovery, 0 new:

The setup repair then resized the same 26 cells to +0.096 ns in the
timer, and the limit step passed over the two SRAM outputs and went on::

    eco: max_capacitance pin g_history[3].u_hist_port/u_sram/u_macro/A_DOUT[8] (0.0643 against 0.0640): driver RM_IHPSG13_1P_256x32_c2_bm_bist left as it is, passed over
    eco: 2 pins near or over a limit left as they are: {g_history[3].u_hist_port/u_sram/u_macro/A_DOUT[8]} {g_history[1].u_hist_port/u_sram/u_macro/A_DOUT[10]}
    eco: 5 drivers near a limit sized up

Sign-off's view of each round two was taken with ``signoff run
signoff/veneer_core.toml -j 4 -D variant=NAME --only parasitics,timing``,
for run core-r's ``eco2`` and for the trial alike. Cell area comes from
``scripts/targets/area_targets.tcl`` on each ``6_final.odb``. The table
compares the two.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Round two
     - Run core-r (``eco2``)
     - Trial (``eco2_trial``)
   * - Drivers sized back after power recovery
     - none
     - 36
   * - Over a limit when the limit step starts
     - 19 load, 11 slew pins
     - 2 SRAM outputs (load)
   * - Drivers sized up by the limit step
     - 34
     - 5
   * - Antenna repair rounds
     - 1
     - 3
   * - Flow extraction after routing
     - +0.11 ns, hold +0.06 ns
     - +0.11 ns, hold +0.06 ns
   * - Sign-off setup, func slow
     - -0.0717 ns
     - -0.0997 ns
   * - Sign-off hold
     - +0.0597 ns
     - +0.0597 ns
   * - Sign-off electrical
     - ``A_DIN[29]`` 0.6333 ns, ``fanout8211/X`` 311.1 fF
     - ``A_DIN[29]`` 0.6326 ns
   * - Standard cells, utilisation
     - 1,354,388 um2, 53.02%
     - 1,354,573 um2, 53.02%

Both miss setup at the same endpoint, ``u_register_block/ch_enable[4]``
to ``u_time_pulse/tpulse``, which round three of run core-r closed. The
trial's path is 0.028 ns slower, almost all of it in
``u_time_pulse/_182_`` (``mux2_1``) and ``_184_`` (``a22oi_1``), whose cells
are the same in both, so the difference lies in their nets after the
reroute. It was not traced further. Restored cells are the full earlier
size (``buf_8`` where the limit step chose ``buf_2``), which costs
185 um2 against run core-r's round two.

5. Not checked
--------------

* Rounds three and four and the final core were not run with these
  scripts, and no full build has run them. Sign-off's DRC and LVS were
  not run on the trial.
* The trial's antenna loop needed three repair rounds of its four (one
  net was left after the first and the second), so one round was left
  before ``FLW-0962`` would stop the stage.
* The Metal2 check reads routed wires only. The SRAMs' Metal2 pins are
  not in it, so a notch between a wire and an SRAM pin would be missed.
  It runs in every ``eco_edit`` round, about 30 s, and writes a box file
  of 30 MB to the variant's objects folder.
* A pin over its limit by less than the report's fourth digit is not in
  the violator list that the sizing back reads. The limit step after the
  setup repair still reads the worst pin with its 2% margin.
* The first sign-off run of the trial was started without ``-j`` and ran
  six timing sessions at once for about a minute before it was stopped
  and started again with ``-j 4``.
