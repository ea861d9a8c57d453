.. ------------------------------------------------------------------
.. integration.rst   Core boundary, supplies, test access and views
.. ------------------------------------------------------------------

========================
Veneer-Demod integration
========================

1. Levels
=========

Veneer-Demod is delivered at two levels. ``veneer_core`` is a hardened block
that holds all logic and the eight SRAMs of the six-channel design (six history
SRAMs and two product banks). ``veneer_chip`` places it in a ring of 66 pads
with seal ring and fill. Both levels use the port names and the chip-level
budgets of the interface document. The core is square, with an edge *E* that
the flow sets from the synthesis at six channels (specification, section 9.1)
and a keep-out of *E*/6 on a side in its north-east corner. The die is
*E* + 760 um square.

2. Core ports and budgets
=========================

The core's budgets follow from the chip budgets at the pads with the kit's pad
Liberty, derated by 5%. They count from the mean clock arrival at the
registers, so an output budget also grows by its clock's pad, route and
planned insertion. The delays used are listed below, at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Delay
     - Slow (ns)
   * - Input pad (``sg13g2_IOPadIn``), pad to ``p2c``
     - 0.17
   * - Output pad (``sg13g2_IOPadOut30mA``) into the 10 pF board load
     - 4.30
   * - Chip route, pad to core pin
     - 0.20
   * - ``CLK`` pad and route to the core pin
     - 0.50
   * - Core insertion from ``CLK`` to the registers, derated
     - 2.55
   * - ``SPI_SCK`` insertion in the core
     - 1.3

Clock and data of an input interface pass matching pads and routes, so an
input budget moves only by their mismatch, taken as 0.1 ns. The core budgets
derived this way are listed below. They are estimates from the kit's Liberty
until the chip-level run confirms them.

.. list-table::
   :header-rows: 1
   :widths: 22 16 18 44

   * - Core port
     - Clock
     - Budget at the core
     - Derivation
   * - ``SAMP_I``, ``SAMP_Q``
     - ``samp_clk``
     - Input 0.9 to 7.4 ns
     - Chip 1.0 to 7.3 ns, 0.1 ns mismatch either way
   * - ``SPI_CS_N``, ``SPI_MOSI``
     - ``spi_clk``
     - Input -0.1 to 20.1 ns
     - Chip 0 to 20 ns, 0.1 ns mismatch either way
   * - ``SPI_MISO``
     - ``spi_clk``
     - Output delay 31.3 ns
     - 25 ns plus ``SPI_SCK`` pad and route (0.5), insertion (1.3), route
       (0.2) and output pad (4.3)
   * - ``IRQ``, ``TPULSE``
     - ``core_clk``
     - Output delay 2.85 ns
     - 12 ns from the ``CLK`` pad, that is -4.7 ns on ``core_clk``, plus
       0.5 + 2.55 + 0.2 + 4.3 ns
   * - ``SCAN_IN[c]``
     - ``shift_clk(c/3)``
     - Input -0.1 to 16.2 ns
     - Chip 16 ns, mismatch of the data and ``TEST_CLK`` pads (0.2 ns)
   * - ``SCAN_OUT[c]``
     - ``shift_clk(c/3)``
     - Output delay 23.6 ns
     - 16 ns plus ``TEST_CLK`` pad and route (0.5), shift insertion (2.55),
       route (0.2) and output pad (4.3)
   * - ``RST_N``
     - none
     - 7.30 ns maximum delay to every reset synchronizer and flop
     - Asynchronous input
   * - ``TEST_MODE``, ``SCAN_EN``
     - none
     - Static in each mode
     - Set by case analysis in each sign-off SDC. In the flow they are left
       free and timed for setup alone, because they change only with the
       clocks stopped.

A scan port is timed against the shift clock of its own group, which is the
divided clock that reaches its chain, and not against ``test_clk``. The
``CLK`` pin of the core lies at the middle of its north edge over the central
channel, the SPI, ``RST_N``, ``IRQ`` and ``TPULSE`` pins on the north edge
between the central channel and the keep-out, the sample pins at the west
middle, and the scan pins of chains 0 to 5 on the south edge and of chains 6
to 11 on the east edge.

3. Supplies and IR drop
=======================

The core has one supply pair, ``VDD`` and ``VSS`` (1.20 V nominal, 1.08 V at
the slow corner). The SRAMs' ``VDD!`` and ``VDDARRAY!`` join ``VDD`` and their
``VSS!`` joins ``VSS`` inside the core. The core's TopMetal1 and TopMetal2
straps end at its boundary, where the chip's core ring in the 60 um ring
channel picks them up. The six ``VDD`` and six ``VSS`` pads are spread over all
four sides and each has its own strap to the ring. The ten I/O supply pads
(``IOVDD``, ``IOVSS``) feed the pad ring only.

The static IR limit of 2% at 1.25 times peak power is 1.6% at the measured
power. It is split between the levels because their drops add: 1.0% (12.0 mV)
from the core boundary to the cells, and 0.6% (7.2 mV) from the pads to the
core boundary. The core is signed off against its share with its boundary held
at the supply voltage, and the chip against its share with the core as a
load. Both modes are checked: ``func`` with all six channels tracking, four
lags and the loop on, and ``shift`` with random patterns shifting
continuously.

4. Clocks and modes
===================

The chip has two sign-off modes, each with one SDC a level: ``func``, which
covers scan capture, and ``shift``. ``core_clk``, ``samp_clk`` and ``spi_clk``
are mutually asynchronous. In ``shift`` the four generated clocks
``shift_clk0`` to ``shift_clk3`` are defined at the group gate outputs as
divide-by-4 of ``test_clk``, with edges 10 ns apart in group order. The
insertion delay from the ``CLK`` pad is budgeted at 3.05 ns derated against
3.5 ns for an 880 um trunk in the core, of which 0.5 ns lies in the pad and
the chip route, so the chip must keep the ``CLK`` route from pad to core pin
short and straight over the central channel. The budget is checked again at
the edge that the flow sets.

5. Test access
==============

Full scan has twelve chains in four groups; chain *c* uses ``SCAN_IN[c]``,
``SCAN_OUT[c]`` and the clock of group *c*/3. A tester applies patterns as
follows:

1. Raise ``TEST_MODE`` while ``SCAN_EN`` is low and hold it high for the
   whole test. Every internal reset then follows the ``RST_N`` pad. Pulse
   ``RST_N`` low once, then hold it high.
2. With ``CLK`` and ``TEST_CLK`` low, raise ``SCAN_EN``. This starts the
   phase counter at group 0.
3. Run ``TEST_CLK`` at 100 MHz. Edge *n* after ``SCAN_EN`` rose clocks group
   *n* mod 4, so each group shifts at 25 MHz. Drive ``SCAN_IN[c]`` and strobe
   ``SCAN_OUT[c]`` against the edges of group *c*/3 within the 16 ns budgets.
   A load takes four ``TEST_CLK`` edges for each flop of the longest chain,
   about 910 flops, or 36.4 us.
4. Stop ``TEST_CLK`` low and, with ``CLK`` low, lower ``SCAN_EN``. Capture
   with ``CLK`` pulses, and with ``SAMP_CLK`` and ``SPI_SCK`` where the
   pattern needs them.

Steps 2 and 4 keep both clocks low because the root clock mux has no glitch
protection. The shift phase counter is cleared while ``SCAN_EN`` is low, so
every load starts on group 0.

The memories are not in the chains. They are tested by the on-chip BIST
through the SPI port (interface document, ``BIST`` register).

6. Hand-off views
=================

The Makefile builds the views below from a clean checkout, in ``build/``. None
of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - View
     - Level
     - Contents
   * - GDS
     - Both
     - Final layout; the chip with seal ring and fill
   * - LEF
     - ``veneer_core``
     - Abstract with pins, supply straps and obstructions
   * - Liberty
     - ``veneer_core``
     - Timing model at the slow, typical and fast corners
   * - Netlist
     - Both
     - Final Verilog netlist with the scan chains stitched
   * - SPEF
     - Both
     - Parasitics extracted from the final layout, per RC corner
   * - SDC
     - Both
     - One file per mode, ``func`` and ``shift``
   * - IR reports
     - Both
     - Static drop per rail in each mode
   * - Pinout
     - ``veneer_chip``
     - Pad order per side with pad cell, signal and supply
   * - Chain map
     - ``veneer_core``
     - Per chain: group, scan-in and scan-out port, length, first and last
       flop

The pinout and the chain map are generated by the flow from the placed and
stitched design, and each says in its header that it is generated and by which
command.

7. Board
========

Every output pad is ``sg13g2_IOPadOut30mA``, sized for the 10 pF board load,
which exceeds the capacitance limit in the pad's Liberty but lies inside its
tables. ``SPI_MISO`` is driven at all times and cannot share its line with
another slave. The front end holds ``SAMP_I`` and ``SAMP_Q`` for at least
1.0 ns after each rising ``SAMP_CLK`` edge. ``TEST_MODE``, ``SCAN_EN`` and
``TEST_CLK`` are tied low in flight use.
