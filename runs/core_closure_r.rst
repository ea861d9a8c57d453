.. ------------------------------------------------------------------
.. core_closure_r.rst   Run core-r: tie-cell sharing and the release run
.. ------------------------------------------------------------------

Run core-r: tie-cell sharing and the release run
================================================

1. Cause and fix
----------------

Run core-q's final core read 53.02% utilisation against the
specification's 53% (``runs/core_closure_q.rst``): cells and SRAM took
1,793,084 um2 of the 3,382,008 um2 of the core less the keep-out, about
700 um2 too many. A second area recovery round won almost nothing (trial
``eco5t``). The cell count of run core-q's final core by master, read
from its database, showed 1,386 ``sg13g2_tiehi`` cells, 10,059 um2, each
with exactly one load: 795 reset pins of flops without a reset and 591
SRAM inputs held high (byte masks, ``A_DLY``, ``B_DLY``). The flow's tie
repair at the floorplan (``repair_tie_fanout`` without a fanout bound)
gives every constant pin a cell of its own.

``flow/scripts/eco_ties.tcl`` is a stage on the routed core after ECO
round four (variant ``eco5``, now the final core of the Makefile): in
order of position, each tie cell takes over the loads of its nearest
neighbours within 40 um (Manhattan, cell origins) while the loads fit in
six, under the Liberty's fanout limit of 8; the emptied tie cells and
their nets are removed. No cell moves, and only the tie nets are routed
again. Tie nets carry no timing arc. The stage stops with an error when
the cell count does not add up or any tie net has more than eight loads;
on a copy of round four's database with one tie net given nine loads it
stopped with ``[ERROR FLW-0973] eco_ties: net12 has 9 loads``.

On run core-q's round-four database (commit dbd04d8, eight threads)::

    eco_ties: 1386 sg13g2_tiehi cells before, 293 after; 1093 removed (7932.6 um2),
    1093 loads moved, 271 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    unrouted: none

and the project's area script on its final database::

    hold_buffers     0.85 %  limit below 8.0  PASS  (704 cells, 11496 of 1346521 um2)
    utilisation     52.78 %  limit 53.0  PASS  (cells and SRAM 1785151 um2 over 3382008 um2, core less keep-out)

The stage took ten minutes.

2. Netlist simulations
----------------------

The chip-level scan simulation, run again on run core-q/chip-q netlists
with the eight-group build beside ECO rounds of the flow, was killed for
memory once more::

    c++: fatal error: Killed signal terminated program cc1plus
    Out of memory: Killed process 13329 (cc1plus) ... anon-rss:23545280kB

The grouping had not split the large file. The bench's initial block
becomes one timing coroutine of 843,839 lines
(``..._eval_initial__TOP__chip_scan_tb__Vtiming__0__1``), which Verilator
cannot split, and its compile at ``-Os`` takes about 24 GB. Commit 522f06a
compiles the model at ``-O0`` (``-MAKEFLAGS OPT_FAST=-O0``). On the same
netlists the largest compiler then took 5.4 GB (6.9 GB for both), and::

    CHIP SCAN SHIFT PASS: ... 12 chains of 826 to 893 flops, two loads of 1802 shifts a group
    around a capture that changed 2115 flops, 32864 bits compared, 10414 flop positions probed,
    group 0 first after each SCAN_EN rise, build 547 s, run 6 s, total 554 s

which matches the ``-Os`` build's result on the same netlists
(``runs/core_closure_q.rst``, section 6).

Each of the four netlist simulations was run once on a bad input with the
eight-group build (core runs at ``-Os``, the chip scan run at ``-O0``):

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Script
     - Bad input
     - Result
   * - ``scan_shift_sim.sh``
     - ``--swap 0,1`` (two chains read on each other's ``SCAN_OUT``)
     - ``SCAN SHIFT FAIL: 964 bit errors``
   * - ``bist_netlist_sim.sh``
     - fault in history SRAM 0, ``--expect`` history SRAM 1
     - ``BIST NETLIST FAIL: 1 of 2 runs failed``
   * - ``chip_scan_sim.sh``
     - ``--swap 0:5,1:7`` (two chain-map positions exchanged)
     - ``CHIP SCAN SHIFT FAIL: 2 bit errors, 18 probe errors``
   * - ``chip_bist_sim.sh``
     - fault in product bank 1, ``--expect`` product bank 0
     - ``CHIP BIST FAIL: 2 of 2 runs failed`` (``--expect`` binds the run
       without a fault too)

3. Run
------

Run core-r is ``make signoff SIGNOFF_FLAGS="--record --release"`` from an
empty build folder on commit dbd04d8, in the project folder, eight threads,
started at 08:31. Commit 522f06a (the simulations' build at ``-O0``) landed
at 10:55, before any simulation step of the run started, so the run read
that commit's scripts. The stages ended at these times:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Stage
     - Ended
     - Against run core-q
   * - Synthesis, floorplan, placement, clock tree
     - 08:41
     - ``4_cts.odb`` byte for byte the same
   * - Routed base
     - 09:23
     - ``6_final.odb`` byte for byte the same
   * - ECO rounds one to four
     - 10:09, 10:48, 11:30, 12:02
     - each round's log the same but for times and memory; round four's
       DEF and netlist byte for byte the same
   * - Tie-cell sharing (``eco5``)
     - 12:16
     - DEF byte for byte that of the trial on run core-q's database
   * - Core views, chip (run chip-r) to GDS with seal ring and fill
     - 12:19, 12:24
     -

Every sign-off step then stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``signoff`` refuses ``--record`` together with ``--release``, and the chip's
runs, which read the core's report, failed behind it. Commit 5c9b49c puts
``--record`` back into ``make signoff`` and adds ``make release``, which runs
``--release`` at each level in a folder of its own. The steps still running
(IR reports, chip scan simulation) were stopped, and ``make -o abstract
signoff`` was run at 12:29 on the same build, so that every step of the
recipe ran again without rebuilding anything: the views were kept
(``-o abstract``), and the chip's recursive build found its floorplan and
route up to date and wrote its GDS steps again. ``signoff run
signoff/veneer_core.toml --release`` ran beside it.

4. Sign-off
-----------

``make -o abstract signoff`` ran from 12:29 to 13:52 and exited 0, every
step with status 0. The core's run (``--record``) ends::

    PASS  slack        36 of 36 items passed, 426 s
    PASS  electrical   19 of 19 items passed, 422 s
    PASS  lvs          11 of 11 items passed, 1424 s
    SIGNOFF PASS veneer_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with ``lock`` compared. Its figures equal those of the trial sign-off of
variant ``eco5`` on run core-q's database (section 1): setup +0.1038 ns
(func, slow), hold +0.0596 ns (func and shift, fast), shift setup
+1.850 ns, power 44.19 mW, IR VSS 0.145% and VDD 0.125%, 71,119 placed
cells, 1,346,521 um2 of cells, mutants 90% (27 of 30) and 95% (19 of 20),
coverage 98.65% and 98.77%, ``rtl`` 10,556 of 10,556 registers. The
chip's run ends::

    PASS  lvs          24 of 24 items passed, 360 s
    PASS  drc          3 of 3 items passed, 1268 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS veneer_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

with setup +1.717 ns and hold +0.545 ns through the core's views (run
chip-q +1.722 ns and +0.545 ns). The project's steps:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - Result
   * - ``scan_shift_sim``
     - 12 chains of 826 to 893 flops, 11,225 bits compared, 10,414
       positions probed (simulator kept from the first invocation)
   * - ``bist_netlist_sim``, ``chip_bist_sim``
     - no SRAM flagged without a fault; 8 of 8 injected faults flagged
       alone, on the core and over the chip's SPI pads
   * - ``chip_scan_sim``
     - 32,864 bits compared, 10,414 positions probed, capture changed
       2,115 flops, group 0 first after each ``SCAN_EN`` rise, build 687 s
   * - ``ir_reports``
     - func VDD 0.217%, VSS 0.216% (10.8% of the limit); shift VDD 0.105%,
       VSS 0.085% (5.2%), at 1.25 times power
   * - ``veneer_core_shift``, ``veneer_chip_shift``
     - power and IR pass; core 38.96 mW, VSS 0.043%; chip 44.23 mW
   * - ``targets``
     - skew 0.350, 0.526, 0.362, 0.384 ns slow and at most 0.206 ns fast;
       insertion 3.076 to 3.444 ns slow, 1.243 to 1.380 ns fast; flat
       setup +0.104 ns func and +0.153 ns shift slow, hold +0.060 ns
       fast in both modes; hold buffers 0.85%; utilisation 52.78%;
       ``targets: PASS``

5. Release
----------

``signoff run --release`` ran at each level in a folder of its own, the
core's beside the core's ``--record`` run from 12:30, the chip's after the
core's report was written, from 13:18::

    SIGNOFF PASS veneer_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS veneer_chip: 31 passed; not applicable: frozen, rebuilt, faults

``lock`` and ``record`` pass at both levels, and ``signoff/pending`` is
empty. The core's release run ended five minutes before the ``--record``
run rewrote ``runs/signoff.csv``, so its ``record`` check compared with run
core-q's figures. A release run of this size leaves out the kit's extra
DRC rules (1,295 s against 2,894 s); the ``--record`` runs of ``make
signoff`` include them and pass.

6. Not done
-----------

* The release is not one uninterrupted ``make signoff``. The build and
  the sign-off steps ran in two invocations on the same build folder.
* The core's netlist simulations kept the simulator built by the first
  invocation (same sources and options), so their build is not timed
  here.
