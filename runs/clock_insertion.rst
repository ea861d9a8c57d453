.. ------------------------------------------------------------------
.. clock_insertion.rst   Insertion from every clock pad, flat
.. ------------------------------------------------------------------

Insertion from every clock pad on runs core-r and chip-r
========================================================

1. Cause
--------

The insertion target (3.5 ns) holds for every clock pad. Until now only
``core_clk`` from the ``CLK`` pad was measured, and it passed at 3.444 ns. The
flat scripts read the chip's SPEF at the top and the core's with ``-path
u_core``. The second read drops every parasitic network that touches the
core, so each of the 44 nets between the pads and the core kept its core
part alone, with the pad cut off from it. The annotation check listed them
as partially annotated and did not count them. On ``CLK`` this left out the
core's own 1.1 mm route from its pin to the root multiplexer (0.167 pF).

``scripts/targets/join_spef.py`` now joins the two files into one flat SPEF
before it is read, with each boundary net written as one network from the
pad to the core's cells. Read that way, ``CLK`` misses the target as well as
``TEST_CLK``. The clock structure is not changed here.

2. Figures
----------

Both runs' sign-off views were measured (``layout/final.v`` and
``parasitics/*.spef`` of ``build/signoff/veneer_core`` and
``build/signoff/veneer_chip``) with ``run_targets.sh --only insertion,flat``.
The table below gives the latest and earliest arrival at a register clock
pin and the mean that sign-off's port budgets use, in ns, at the slow
corner. The mean leaves the SRAM clock pins out, as sign-off does.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 12 12 12 12

   * - Pad
     - Clock, group
     - Latest
     - Earliest
     - Mean
     - Registers
     - Verdict
   * - ``CLK``
     - ``core_clk``, 0
     - 3.512
     - 2.800
     - 3.169
     - 2527
     - FAIL
   * - ``CLK``
     - ``core_clk``, 1
     - 3.649
     - 2.765
     - 3.172
     - 2638
     - FAIL
   * - ``CLK``
     - ``core_clk``, 2
     - 3.520
     - 2.796
     - 3.168
     - 2478
     - FAIL
   * - ``CLK``
     - ``core_clk``, 3
     - 3.880
     - 3.102
     - 3.495
     - 2583
     - FAIL
   * - ``CLK``
     - ``core_clk``, all
     - 3.880
     - 2.765
     - 3.252
     - 10228
     - FAIL
   * - ``TEST_CLK``
     - ``shift_clk0``, 0
     - 3.804
     - 3.065
     - 3.445
     - 2621
     - FAIL
   * - ``TEST_CLK``
     - ``shift_clk1``, 1
     - 3.942
     - 3.030
     - 3.451
     - 2638
     - FAIL
   * - ``TEST_CLK``
     - ``shift_clk2``, 2
     - 3.813
     - 3.061
     - 3.447
     - 2478
     - FAIL
   * - ``TEST_CLK``
     - ``shift_clk3``, 3
     - 4.172
     - 3.367
     - 3.772
     - 2677
     - FAIL
   * - ``SAMP_CLK``
     - ``samp_clk``
     - 1.156
     - 0.970
     - 1.062
     - 94
     - PASS
   * - ``SPI_SCK``
     - ``spi_clk``
     - 1.790
     - 1.513
     - 1.647
     - 94
     - PASS

The core alone, from its own clock pins with its own SDC, gives a latest
arrival of 3.430 ns for ``core_clk`` and 3.729 ns for ``shift_clk3`` at the
slow corner. The whole table of both levels, modes and corners is written
to ``mean_arrivals.txt`` in the output folder.

3. Clock path of ``TEST_CLK``
-----------------------------

The latest ``TEST_CLK`` path ends at ``u_product_unit/u_history_count/count[1]``
in group 3. Its stages at the slow corner, read from the insertion report,
are listed below next to the ``CLK`` path to the same register.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Segment
     - ``TEST_CLK`` (ns)
     - ``CLK`` (ns)
   * - Board driver into the pad (SDC driving cell, 0.24 pF pad pin)
     - 0.297
     - 0.297
   * - Input pad to ``p2c``
     - 0.130
     - 0.301
   * - Chip route, core pin and input buffer ``input1411`` (``sg13g2_buf_1``)
     - 0.319
     - 
   * - Repeater ``u_root_mux/wire12114`` (``sg13g2_buf_8``)
     - 0.291
     - 
   * - Root multiplexer, with its input route
     - 0.308
     - 0.454
   * - Trunk (``clkbuf_0`` and ``clkbuf_1_1__f`` of ``clk_root``)
     - 0.392
     - 0.392
   * - Group gate 3
     - 0.515
     - 0.515
   * - Delay chain of group 3 (``delaybuf_50`` to ``52``, ``clkbuf_regs_1``)
     - 0.570
     - 0.570
   * - Group 3 tree to the register
     - 1.351
     - 1.352
   * - Total
     - 4.172
     - 3.880

The root multiplexer ``u_clock_root/u_root_mux/u_cell`` is placed at
(809.5, 875.1) um in the core's final database (eco5), near the centre of
the 1,870 um core. ``CLK`` enters at (935.0, 1869.4) um on the north edge,
about 1,120 um away, and its pad drives that route unbuffered. ``TEST_CLK``
enters at (932.6, 0.6) um on the south edge, about 1,000 um away. Its input
buffer is a ``sg13g2_buf_1`` at the pin, and a ``sg13g2_buf_8`` at (824.9,
141.8) um drives the last 735 um to the multiplexer. The two pins lie on
opposite edges, so the multiplexer cannot sit near both. The cause lies in
the clock structure. From the pad's ``p2c`` pin to the multiplexer output
the long, weakly driven feed takes 0.76 ns for ``CLK`` and 0.92 ns for
``TEST_CLK``, and group 3 carries a delay chain of 0.57 ns ahead of its
tree, which makes it the latest group in both modes.

4. Annotation
-------------

Every flat script (``flat_timing.tcl``, ``clock_insertion.tcl``) and
``clock_skew.tcl`` now holds the share of loaded nets without parasitics to
0.1%. A partially annotated driver counts as bare, and a bare net that
carries a clock fails whatever the share. Two kinds of net are allowed bare
and counted apart: the floating outputs of the tree's dummy loads, and the
29 nets from a chip input port to its pad cell's pad pin, which have no
extracted wire. Before the change the check allowed 5% and read 29 bare
nets and 44 partially annotated ones. After it every report reads::

    annotation: 0 of 70264 loaded nets without parasitics (0.000%, at most 0.100%; 0 partially annotated, 0 on a clock), 29 chip port nets to their pads allowed bare, PASS
    annotation: 0 of 70172 loaded nets without parasitics (0.000%, at most 0.100%; 0 partially annotated, 0 on a clock), 0 chip port nets to their pads allowed bare, PASS

The first line is the flat chip and the second the core alone.

The check was run once on a copy of the core's slow SPEF without the net
``u_clock_root/u_root_mux/net12113`` (the ``TEST_CLK`` feed into the root
multiplexer). In the shift mode both levels stop before any measurement::

    annotation: 1 of 70264 loaded nets without parasitics (0.001%, at most 0.100%; 0 partially annotated, 1 on a clock), 29 chip port nets to their pads allowed bare, FAIL (first clock net at u_core/u_clock_root\/u_root_mux\/wire12114/X)
    insertion_chip_shift_slow: no result, exit 2, see .../insertion_chip_shift_slow.log FAIL

In the functional mode the same net carries no clock (``TEST_CLK`` is held
low), and the check passes with one bare net. The same run also gave that
copy as the fast corner's SPEF, and ``join_spef.py`` refused to join it to
the chip's fast SPEF, whose capacitance unit differs (0.88 pF against
1.12 pF).

5. Not checked
--------------

The flow, the floorplan and the clock structure are unchanged, so both
insertion misses stand. With the joined SPEF, flat setup in the shift mode
at the slow corner also fails (WNS -0.524 ns, TNS -40.288 ns, 188 failing
endpoints, worst at a ``RESET_B`` pin), where it passed at 0.153 ns with
the boundary nets cut. The ``RST_N`` bound of 7.30 ns now includes the
core's own route from its pin. The functional mode passes at the slow corner
(setup 0.104 ns, hold 0.215 ns). The fast corner's figures are in
``mean_arrivals.txt`` of the output folder and are not copied here. Skew
was not rerun.
