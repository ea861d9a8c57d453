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
