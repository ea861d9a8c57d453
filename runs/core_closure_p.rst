.. ------------------------------------------------------------------
.. core_closure_p.rst   Run core-p: sizing rounds without pin swaps
.. ------------------------------------------------------------------

Run core-p: sizing rounds without pin swaps
===========================================

1. Changes
----------

Run core-o's final core (ECO round four) missed setup by 0.014 ns at one
endpoint and had one M2.b marker (``runs/core_closure_o.rst``). Commit
2b03173 changes the ECO in two places:

* ``flow/scripts/eco.tcl`` passes ``-skip_pin_swap`` to ``repair_timing``
  in the rounds that time on sign-off's SPEF (rounds two to four, no
  buffering). Round one, which repairs on the global route's estimate,
  keeps pin swaps. ``ECO_PIN_SWAP = 1`` allows them in every round.
* Round one (``flow/scripts/eco_edit.tcl``) destroys the wires of the nets
  listed in ``flow/core/eco_reroute.txt`` and routes them again. The list
  names the net behind run core-o's M2.b marker.

2. Trials on run core-o round four
----------------------------------

Each trial starts from run core-o's round four (``eco4``) and its full
sign-off SPEF, four threads, in a scratch build folder. The trial variants
are not in the Makefile.

Round five, sizing alone (variant ``eco6``)
  The ECO of commit 2b03173 without buffering, as in rounds two to four.
  The timer read -0.01 ns at the start, as sign-off did (-0.014 ns). The
  repair resized two cells and swapped none::

    final | 0 | 2 | 0 | 0 | 0 | +0.0% | 0.013 | ... | loop_integ\[26\]$_DFFE_PN0P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

  Six nets were routed again. ``signoff run --only parasitics,slack,
  electrical,routing`` then passed all four::

    PASS  slack        36 of 36 items passed, 225 s
    figures: ... setup_slack_ns=0.029873 hold_slack_ns=0.059155

  The timer's +0.013 ns became +0.030 ns at sign-off. With pin swaps
  (trial round five of run core-o, same start) the timer read +0.115 ns
  and sign-off -0.028 ns. This shows the cause that
  ``runs/core_closure_o.rst`` named as likely: on sign-off's SPEF a
  swapped pin is not the load that the net's parasitic network names, so
  the timer judges the swap without its wire.

Pin swaps over placement estimates (variant ``eco8``)
  ``estimate_parasitics -placement`` ahead of ``read_spef``, so that a
  swapped net would be estimated again from placement, and pin swaps
  allowed. ``repair_timing`` stopped at once::

    [ERROR EST-0104] inconsistent parasitics state

  The idea was dropped.

The M2.b marker's net routed again (variant ``eco7``)
  The marker (``M2.b: Min. Metal2 space or notch: 0.21 um``, an edge pair
  at (680.535, 1539.11) and (680.74, 1539.155)) lies inside one Metal2
  polygon of net ``g_slice[2].u_slice/acc_a[193]`` at the A2 pin of tap
  cell ``g_slice[2].u_slice/g_tap[1].u_tap/_411_``. A Via1 and a Via2
  stand 20 nm apart there, and the Metal2 wire between them lies 5 nm off
  the vias' track (x = 680.635 against 680.64), so that the merged polygon
  steps by 5 nm twice; the two corners stand 0.2099 um apart. The same
  polygon is in the GDS of run core-o's routed base and of each ECO round
  (read with KLayout, layer 10/0, window 679.5 to 681.8 by 1538.3 to
  1540.0), so a rebuild from the same base brings it back.
  Round one's ``eco_edit.tcl`` with the list, on round four: the router
  ended with no violations, and the polygon there now reads::

    (680.54,1538.3; ... 680.54,1539.11; 680.54,1539.155; 680.74,1539.155; 680.74,1538.3)

  The via at the A2 pin moved down, and the two 5 nm steps beside it are
  gone (the via pad at x = 679.58 keeps its own, as in every earlier
  round, where no marker stood). Sign-off's DRC was not run on this trial; the
  clean run of section 3 judges it.

Round five with the listed net (variant ``eco9``)
  Round five of variant ``eco6`` again (the same ECO script, sizing alone),
  on the database of variant ``eco7`` (round four with the marker's net
  routed again). The full ``signoff run`` (configuration of commit
  4e176d6, the variant set on the command line, run outside the project's
  parent folder, so ``lock`` was N/A) ends::

    PASS  slack        36 of 36 items passed, 306 s
    PASS  drc          3 of 3 items passed, 2806 s
    SIGNOFF PASS veneer_core: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

  Setup +0.030 ns (func, slow), hold +0.059 ns (func, fast), DRC 0,
  router 0, LVS, IR, power 43.94 mW, gate simulation, mutants 86.7% and
  95%, coverage 98.6% and 98.8% of lines and branches. The project's
  targets script on it (``--only skew,area``): skew 0.354, 0.412, 0.391
  and 0.393 ns slow, at most 0.189 ns fast; hold buffers 0.86% (712
  cells); utilisation 52.88%; ``targets: PASS``.

  The chip built around it (views written one corner a session, chip
  rebuilt from synthesis, configuration of commit 4e176d6 with the core's
  results and report pointed at ``eco9`` in a scratch copy) passed every
  check but ``record`` (setup +1.437 ns at the ``IRQ`` pad against +2.363 ns
  recorded for run chip-n). Run again with ``--record``::

    PASS  drc          3 of 3 items passed, 1478 s
    SIGNOFF PASS veneer_chip: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

  Flat timing, IR at 1.25 times power and the chip-level simulations were
  not run on this pair.

  This core is a trial: four rounds of run core-o with older ECO scripts
  and a fifth by hand. It is the best routed core so far, not the final
  core of the Makefile, which run core-p rebuilds.

3. Run core-p
-------------

Run core-p is ``make signoff`` from an empty build folder on commit
2b03173, eight threads, started at 17:22. Synthesis to the routed base took
66 minutes (detailed routing 45). The global route's log equals run
core-o's line for line but for paths and times, so the base is run core-o's.

Round one (eco_edit and eco, as in run core-o): on the base's sign-off SPEF
-0.18 ns setup and -0.06 ns hold; 36 new cells (13 long-net buffers, one
clock buffer up a size), the listed net routed again. The repair on the
global route's estimate read -0.20 ns at its start and ended at -0.168 ns
(39 cells resized, 20 buffers, 45 pin swaps); the flow's own extraction
read +0.10 ns after routing. Sign-off's SPEF of round one read -0.16 ns
setup and -0.04 ns hold (run core-o: -0.10 and -0.04).

Round two's area recovery sized 840 cells down (-0.1% of cell area), and
its sizing (19 cells up, no swaps) ended at -0.003 ns in the timer
(``RSZ-0062``, four endpoints within the margin). It then stopped at the
end of the incremental route::

  eco: 720 nets to route again
  [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance scan_out_buffer_8
  Error: eco.tcl, 197 ODB-0370

``make signoff`` ended there (exit 2). Commit 800e8e1 read the line
number as the incremental route's end and lifted the flag around that
call; round two, run again on it, stopped the same way, since the call at
that line is ``touch_unrouted_nets`` (``flow/scripts/unrouted_nets.tcl``),
which takes a net's first pin off and puts it back to mark the net for the
incremental route. Commit 7fc4a7c reverts 800e8e1 and lifts the flag there
instead. The run went on from round two's ``eco.tcl`` on that commit in
the same build folder (started 21:09): round one's results and round two's
``eco_edit`` result were dated after the changed scripts by hand, so that
they were not run again. Neither passes through the changed procedure
with a dont_touch pin (round one's log: no error; round two's eco_edit:
no net without wires). Run core-p is therefore not a clean run of one
commit.

Round two, continued, ended as the first attempt had (840 cells sized
down, 19 up, -0.003 ns in the timer), and routed: 720 nets routed again,
721 marked by ``touch_unrouted_nets``, the flow's extraction after it
+0.02 ns. On sign-off's SPEF of round two the timer reads +0.001 ns setup
(four endpoints of the frequency loop within the margin, ``loop_integ[26]``
worst) and +0.05 ns hold. Round three's sizing found no move on those
paths::

    final | 0 | 0 | 0 | 0 | 0 | +0.0% | 0.001 | 0.0 | 0.0 | 4 | u_product_unit/u_frequency_loop/l...
    [WARNING RSZ-0062] Unable to repair all setup violations.
    eco: 0 nets to route again

So sizing alone is spent on this path at about +0.001 ns, and rounds three
and four add nothing to it; the frequency loop's path from
``gain_channel[0]`` to ``loop_integ[26]`` has no margin in this run. A
round that buffers on the global route's estimate, or a shorter path in
the loop's RTL with this report as its reason, is what would add margin.

Round four made no edit either, and the full ``signoff run`` of run
core-p's final core (``eco4``, started about 23:05) reads, up to mutants::

  FAIL  electrical   17 of 19 items passed, 366 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire7754/X 300.3 fF (at most 300)
  FAIL  slack        35 of 36 items passed, 374 s
          fail setup/func/slow_1p08V_125C: -0.000406 ns (at least 0), u_product_unit/u_frequency_loop/gain_channel[0]$_DFF_PN0_/Q to u_product_unit/u_frequency_loop/loop_integ[26]$_DFFE_PN0P_/D; 1 of 21602 endpoints miss

Every other check up to mutants passed (LVS, routing, power, IR, gate
simulation, rtl, mutants among them), and the core's shift-workload power
and IR, the scan shift and the BIST simulations on its netlist passed
(``build/signoff/status.txt``). DRC passed with no marker (``PASS  drc  3 of 3
items passed, 2504 s``), so the listed net's reroute holds in the
Makefile's flow. The run ends::

  SIGNOFF FAIL veneer_core (not signed off): 26 passed; failed: slack, electrical

The chip's sign-off around this core failed only ``levels`` (the core's
report says FAIL); DRC, LVS, slack and every other check passed. The setup miss is the +0.001 ns of the timer
(section above) read at sign-off; the load miss is 0.3 fF on a repair
buffer's output. No round's limit repair took that pin because
``report_check_types -violators`` leaves out a pin over its limit by less
than the timer's rounding; the worst pin read without ``-violators`` shows
it (``wire7754/X 0.3000 0.3003 -0.0003 (VIOLATED)``, a delay cell that
power recovery had made of a buffer). Run core-q follows
(``runs/core_closure_q.rst``).
