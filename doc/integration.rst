.. ------------------------------------------------------------------
.. integration.rst   Core boundary, supplies, test access and views
.. ------------------------------------------------------------------

========================
Veneer-Demod integration
========================

1. Levels
=========

Veneer-Demod is delivered at two levels. ``veneer_core`` is a hardened block,
1,870 um square, that holds all logic and the eight SRAMs of the six-channel
design (six history SRAMs and two product banks). A keep-out of 311.665 um on a
side in its north-east corner carries no cells and no signal wires.
``veneer_chip`` places the block 380 um inside each edge of a 2,630 um square
die, in a ring of 66 pads, with seal ring and fill. Both levels use the port
names and the chip-level budgets of the interface document, and the
specification (section 9) derives every size.

The final core of release 1.3 is run core-z (variant ``eco5``, ECO round
four followed by tie-cell sharing, input diodes and buffers after SRAM
outputs near their load limit), and the final chip is run chip-z, built
around the views and GDS of run core-z: ``make signoff`` of commit 532bcbc
over run core-y's build folder through ECO round four, then ``make
release`` and ``make handoff`` on the same layout (the run record of runs
core-z and chip-z). Every sign-off configuration ends in SIGNOFF PASS, the
core's with 29 checks and the chip's with 30, and the release runs with 30
and 31 (``lock`` and ``record`` included). The clock insertion from every clock pad is
within the 3.5 ns target (section 3). The figures below that name runs
core-r and chip-r (release 1.0, commit 5c9b49c) or runs core-x and chip-x
(release 1.2, commit 9a3e808) were not measured again unless a later run
is named; run core-z's figures are in its run record.

2. Core ports and budgets
=========================

The core's budgets follow from the chip budgets at the pads. They count from
the mean clock arrival at the core's registers, as sign-off's port budgets do,
and that arrival lies a time *P* after the clock's own pad edge. *P* is the
mean arrival measured flat on the chip from the pad with sign-off's parasitics
(``scripts/targets/run_targets.sh --only insertion``). With the data pad and
chip route *d*, an input budget at the core is the pad budget plus *d* minus
*P*, and an output budget is the pad budget plus *d* plus *P*. Each budget is
worked out at the slow and the fast corner, and the tighter of the two stands,
because the constraints hold one value for every corner. The pad and route
delays below come from the kit's pad Liberty, derated by 5%.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Delay *d* (ns)
     - Slow late
     - Slow early
     - Fast late
     - Fast early
   * - Input pad (``sg13g2_IOPadIn``) and chip route
     - 0.37
     - 0.33
     - 0.13
     - 0.12
   * - Output pad (``sg13g2_IOPadOut30mA``) into 10 pF, and chip route
     - 4.50
     - 4.07
     - 1.99
     - 1.80

The mean arrivals used are those of run core-s's routed base, timed flat
inside run chip-r's chip, listed below. Runs core-x and chip-x give 2.956 ns
for ``core_clk`` and 3.010 ns to 3.145 ns for the shift groups at the slow
corner, up to 0.10 ns earlier than these; runs core-z and chip-z give a mean
of 2.959 ns for ``core_clk`` over every group. Flat timing of both runs
through the pads passes with the budgets as they stand (section 7).

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Clock
     - Pad
     - *P* slow (ns)
     - *P* fast (ns)
   * - ``core_clk``
     - ``CLK``
     - 3.037
     - 1.266
   * - ``samp_clk``
     - ``SAMP_CLK``
     - 1.059
     - 0.428
   * - ``spi_clk``
     - ``SPI_SCK``
     - 1.620
     - 0.670
   * - ``shift_clk0`` to ``shift_clk2``
     - ``TEST_CLK``
     - 3.061 to 3.112
     - 1.288 to 1.316
   * - ``shift_clk3``
     - ``TEST_CLK``
     - 3.160
     - 1.329

The core budgets derived this way are listed below. Every core input is
driven as by ``sg13g2_buf_4``, and every core output sees 250 fF (an output
pad's ``c2p`` pin and up to 1 mm of chip route). The same values stand in
``signoff/veneer_core.toml``, and ``constraints/veneer_core_func.sdc`` and
``veneer_core_shift.sdc`` give the per-corner figures.

.. list-table::
   :header-rows: 1
   :widths: 20 16 22 42

   * - Core port
     - Clock
     - Budget at the core
     - Chip budget and binding corner
   * - ``SAMP_I``, ``SAMP_Q``
     - ``samp_clk``
     - Input 0.27 to 7.01 ns
     - 1.0 to 7.3 ns. Minimum from the slow corner, maximum from the fast.
   * - ``SPI_CS_N``, ``SPI_MOSI``
     - ``spi_clk``
     - Input -1.29 to 19.46 ns
     - 0 to 20 ns. Minimum from the slow corner, maximum from the fast.
   * - ``SPI_MISO``
     - ``spi_clk``
     - Output 2.47 to 31.12 ns
     - 0 to 25 ns. Minimum from the fast corner, maximum from the slow.
   * - ``IRQ``, ``TPULSE``
     - ``core_clk``
     - Output 2.84 ns
     - 12 ns from the ``CLK`` pad, that is -4.7 ns on ``core_clk``. Maximum
       from the slow corner. The minimum (3.06 ns, fast) is held at the
       maximum, since sign-off takes no window whose minimum lies above it.
   * - ``SCAN_IN[c]``
     - ``shift_clk(c/3)``
     - Input -2.79 to 14.82 ns (groups 0 and 2), -2.74 to 14.85 ns (group
       1), -2.83 to 14.81 ns (group 3)
     - 0 to 16 ns. Minimum from the slow corner, maximum from the fast.
   * - ``SCAN_OUT[c]``
     - ``shift_clk(c/3)``
     - Output 3.11 to 23.62 ns (groups 0 and 2), 3.08 to 23.57 ns (group
       1), 3.12 to 23.66 ns (group 3)
     - 0 to 16 ns. Minimum from the fast corner, maximum from the slow.
   * - ``RST_N``
     - none
     - 7.30 ns maximum delay to every reset synchronizer and flop that it
       reaches in functional mode. In test mode 7.42 ns to every flop, and
       4.78 ns at least from its rise to the next ``CLK`` or ``TEST_CLK``
       edge (section 5.1)
     - Asynchronous input. In shift mode it is held high.
   * - ``TEST_MODE``, ``SCAN_EN``
     - none
     - Static in each mode
     - Set by case analysis in each sign-off SDC. In the flow they are left
       free and timed for setup alone, because they change only with the
       clocks stopped.

A scan port is timed against the shift clock of its own group, which is the
divided clock that reaches its chain, and not against ``test_clk``. Ports that
are idle in a mode (the scan ports in ``func``, the functional ports in
``shift``) are timed loosely, at 2 ns, on a clock of that mode. In ``func`` the
scan inputs take the shift mode's lowest minimum (-2.83 ns), so that the flow
repairs their hold.

Flat timing of the chip netlist with the core netlist, each with its own
sign-off parasitics, checks the chip budgets at the pads directly. The places
of the core pins are given in the specification, section 9.3.

3. Clocks and resets
====================

The chip has three functional clocks, which are mutually asynchronous, and a
test clock. They are listed below. Setup uncertainty is 3% of each period and
hold uncertainty is 50 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 14 40

   * - Clock
     - Port
     - Period (ns)
     - Setup unc. (ns)
     - Use
   * - ``core_clk``
     - ``CLK``
     - 7.30
     - 0.219
     - Core, 137 MHz
   * - ``samp_clk``
     - ``SAMP_CLK``
     - 16.29
     - 0.489
     - Forwarded sample clock, 61.38 MHz
   * - ``spi_clk``
     - ``SPI_SCK``
     - 50.0
     - 1.5
     - SPI slave, 20 MHz at most
   * - ``test_clk``
     - ``TEST_CLK``
     - 10.0
     - 0.3
     - Scan shift, 100 MHz, held low in ``func``
   * - ``shift_clk0`` to ``shift_clk3``
     - Group gate outputs
     - 40.0
     - 1.2
     - One a shift group, 25 MHz, edges 10 ns apart

The latest insertion at the slow corner, measured flat on the sign-off
views of runs core-z and chip-z with the chip and core parasitics joined
(``scripts/targets/clock_insertion.tcl``), is 3.137 ns from ``CLK`` (group
3; mean 2.959 ns over every group) and 3.216 ns from ``TEST_CLK``
(``shift_clk3``; mean of group 3 3.138 ns), against 3.5 ns.
Both pass. ``SAMP_CLK`` gives 0.840 ns and ``SPI_SCK`` 1.426 ns. At the
fast corner the latest is 1.351 ns from ``CLK`` and 1.397 ns from
``TEST_CLK``. The summary of the targets step of run core-z
(``build/targets/run/summary.txt``) gives every pad, group and corner.

``RST_N`` is asynchronous and active low. It must stay low for at least 50 ns.
It clears every domain at once and is released in ``core_clk`` and
``samp_clk`` by two-flop synchronizers. The SPI domain has no synchronizer,
because ``SPI_SCK`` stops between frames, so the host keeps ``SPI_SCK`` low
while ``RST_N`` changes and gives the first ``SPI_SCK`` rising edge at least
50 ns after ``RST_N`` rises. After ``RST_N`` the datapath and the sample path
stay in reset (``CTRL`` reads 0x3) until the host writes ``CTRL`` to 0. The
specification, section 7, gives every reset, its reach and its minimum length.
In test mode (``TEST_MODE`` high) every internal reset follows the ``RST_N``
pad.

4. Supplies and IR drop
=======================

The core has one supply pair, ``VDD`` and ``VSS`` (1.20 V nominal, 1.08 V at
the slow corner). The SRAMs' ``VDD!`` and ``VDDARRAY!`` join ``VDD`` and their
``VSS!`` joins ``VSS`` inside the core. The core's TopMetal1 and TopMetal2
straps end at its boundary, where the chip's core ring in the 60 um ring
channel picks them up. The six ``VDD`` and six ``VSS`` pads are spread over all
four sides and each has its own strap to the ring. The ten I/O supply pads
(``IOVDD``, ``IOVSS``) feed the pad ring only.

The static IR limit of 2% at 1.25 times peak power is 1.6% at the measured
power. It is split between the levels because their drops add. The core takes
1.0% (12.0 mV) from the ring joins at its strap ends to its cells, and its
sign-off feeds the grid at those joins alone (92 ``VDD`` and 98 ``VSS`` points,
``signoff/veneer_core.feeds.toml``). The chip takes 0.6% (7.2 mV) from the pads
to the core's pins and is signed off with the core as a load. The figures
measured by sign-off are listed below, at the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 30 18 30 22

   * - Level and mode
     - Power (mW)
     - IR drop
     - Run
   * - Core, ``func``
     - 44.19
     - VSS 0.233%, VDD 0.219%, against 1.0%
     - core-r, ``runs/shift_power_ir.rst``
   * - Core, ``shift``
     - 44.02
     - VSS 0.122%, VDD 0.121%, against 1.0%
     - core-r, ``runs/shift_power_ir.rst``
   * - Chip, ``func``
     - 44.51
     - VDD 0.048%, VSS 0.028%, against 0.6%
     - chip-r
   * - Chip, ``shift``
     - 44.23
     - VDD 0.048%, VSS 0.028%, against 0.6%
     - chip-r, ``runs/shift_power_ir.rst``

The chip's runs take the core as a load of 44.12 mW in both modes, which is
the functional power of run core-k, so the chip's figures are estimates on
that load. The functional workload is all six channels tracking, four lags and
the loop on. The shift workload loads every chain with random patterns and
then shifts a second full load, over which power is counted.

``make ir-reports`` adds the drops of both levels with the current scaled by
1.25 and judges them against 2% of 1.20 V. On the databases of runs core-r and
chip-r, with the core fed at the ring joins, the functional drop is 0.334% on
``VDD`` and 0.327% on ``VSS`` (16.7% of the limit on the worse rail), with its
hot spot in the core at a clock buffer of group 3, 12 um south of product bank
1. The shift drop is 0.211% on ``VDD`` and 0.187% on ``VSS`` (10.6%), with its
hot spot in the core at the clock root buffer, 168 um west of product bank 0,
between the north and south SRAM rows. Every percentage is of 1.20 V.

5. Test access
==============

5.1 Scan
--------

Full scan has twelve chains in four groups. Chain *c* uses ``SCAN_IN[c]`` and
``SCAN_OUT[c]`` and shifts on the clock of group *c*/3. The memories are in no
chain. The scan chain table lists the chains of the final core with their
groups, ports and lengths. The tester applies patterns in the steps below.

1. With ``SCAN_EN`` low, raise ``TEST_MODE`` and hold it high for the whole
   test. Pulse ``RST_N`` low for at least 50 ns, then hold it high. The
   next ``CLK`` or ``TEST_CLK`` edge comes at least 4.78 ns after the rise.
2. With ``CLK``, ``TEST_CLK``, ``SAMP_CLK`` and ``SPI_SCK`` low, raise
   ``SCAN_EN``, at least 4.94 ns before the first ``TEST_CLK`` edge.
3. Run ``TEST_CLK`` at 100 MHz. Rising edge *n*, counted from 0 at the first
   edge after ``SCAN_EN`` rose, clocks group *n* mod 4 alone, so the first
   edge clocks group 0 and each group shifts on every fourth edge, 10 ns after
   the group before. A load takes four ``TEST_CLK`` periods for each flop of
   the longest chain.
4. Stop ``TEST_CLK`` low. With ``CLK``, ``TEST_CLK``, ``SAMP_CLK`` and
   ``SPI_SCK`` low, lower ``SCAN_EN``, at least 5.47 ns before the first
   ``CLK``, ``SAMP_CLK`` or ``SPI_SCK`` edge.
5. Capture with ``CLK`` pulses, and with ``SAMP_CLK`` and ``SPI_SCK`` pulses
   where the pattern needs them. With ``SCAN_EN`` low the root clock is
   ``CLK`` and all four groups pass every edge. The ``func`` mode times the
   capture.
6. Return to step 2 for the next load, which unloads the captured pattern.

``SCAN_EN``, through its AND with ``TEST_MODE``, selects the root clock mux
(``CLK`` or ``TEST_CLK``), the sample clock mux (``SAMP_CLK`` or group clock
0) and the SPI clock mux (``SPI_SCK`` or group clock 3). None of the three
has glitch protection, so steps 2 and 4 keep all four clocks low. The
intervals in steps 1, 2 and 4 are the larger of the slow and fast corners on
runs core-x and chip-x, timed flat through the pads with sign-off's
parasitics and the 5% derates (``scripts/targets/tester_intervals.tcl``), and
each is set at the slow corner. ``RST_N`` is timed against the recovery time
of every flop: 4.78 ns to a ``CLK`` edge and 4.69 ns to a ``TEST_CLK`` edge.
``SCAN_EN`` is timed against the setup and recovery time of every scan flop,
clock gate and the shift phase counter, and against each clock mux's select:
the select must have settled before the edge that the mux passes after the
change reaches the mux. The select counts as settled one 20 to 80%
transition time after its 50% point, and the edge as reaching the mux one
transition time before its own 50% point. In step 2 the root mux's select
sets the interval at 4.94 ns (the sample and SPI muxes need 3.15 and
3.99 ns, the flops, clock gates and phase counter 1.96 ns). In step 4 the
SPI mux's select sets it at 5.47 ns before an ``SPI_SCK`` edge; the sample
mux needs 5.13 ns and the scan flops of the sample domain 5.37 ns before a
``SAMP_CLK`` edge, and the root mux 5.01 ns before a ``CLK`` edge. In
functional mode ``RST_N`` reaches the reset synchronizers and the SPI slave's
flops, within 7.30 ns. The shift phase counter is held clear while
``SCAN_EN`` is low, so every load starts on group 0. The tester's timing at the pads is listed below,
for chain *c* against the rising ``TEST_CLK`` edges that clock group *c*/3.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Signal
     - Timing
   * - ``TEST_CLK``
     - 10 ns period, 5 ns high
   * - Edges of group *g*
     - 10\ *g* + 40\ *k* ns after the first edge (*k* = 0, 1, 2 and on)
   * - ``SCAN_IN[c]``
     - Changes 0 to 16 ns after an edge of its group and holds until the
       group's next edge
   * - ``SCAN_OUT[c]``
     - Valid from 24 ns after an edge of its group until the group's next
       edge, so it is strobed in the last 16 ns of the 40 ns period
   * - ``SCAN_EN``, ``TEST_MODE``
     - Static during a load and during a capture

The shift mode meets setup (+1.850 ns, slow) and hold (+0.060 ns, fast) on run
core-r. The gate-level shift simulation (``scripts/scan_shift_sim.sh``) on run
core-r's final netlist drives random data through all twelve chains with
``SPI_CS_N`` high, checks that each ``TEST_CLK`` edge clocks only its own
group, compares 11,225 bits and probes 10,414 flop
positions, with no error.

The chip-level shift simulation (``scripts/chip_scan_sim.sh``) drives the
steps above through the pads of run chip-r's netlist with run core-r's core.
It shifts all twelve chains staggered, makes a capture between two loads and
unloads the captured pattern. It compares 32,864 bits, probes
10,414 flop positions, sees group 0 first after each
``SCAN_EN`` rise, and the capture changes 2,115 flops, with no
error. Both simulations use zero-delay cells, so no timing is checked by them.

5.2 Memory BIST
---------------

The eight SRAMs are tested by the on-chip March C- controller through the SPI
port. The host runs it in the steps below. The registers are those of the
interface document, section 3.

1. After ``RST_N``, write ``CTRL`` to 0 to release the soft resets, and write
   ``IRQ_MASK`` to 0x0000_0004 to have ``IRQ`` follow ``STATUS.BIST_DONE``.
2. Write ``BIST`` to 0x0000_0001 (``START``). ``BIST`` then reads ``BUSY``
   set and ``DONE`` clear.
3. Wait for ``IRQ`` or poll ``BIST`` until ``DONE`` is set and ``BUSY`` is
   clear. With the datapath idle, a run takes 2,612 core cycles (19.1 us). The
   controller first waits, without a time limit, until the dump writes and
   the product unit have been idle for 16 cycles.
4. Read ``BIST.FAIL``, one bit a SRAM. Bit 16 + *c* stands for the history
   SRAM of channel *c*, and bits 16 + ``NUM_CH`` and 17 + ``NUM_CH`` for
   product banks 0 and 1 (22 and 23 at six channels, 24 and 25 at eight). A
   set bit marks a failed SRAM.
5. Write ``STATUS`` to 0x0000_0004 to clear ``BIST_DONE``, then enable the
   channels again.

During the run the datapath soft reset is held, so channel registers and the
memory windows read 0 and ignore writes while the global registers keep
working. History counts, symbols and loop integrators restart after the run,
the carrier words are kept, and the SRAM contents are not specified. The
gate-level BIST simulation (``scripts/bist_netlist_sim.sh``) runs steps 1 to 4
on run core-r's final netlist. Without a fault it flags no SRAM,
and it flags 8 of 8 injected stuck bits alone, each naming its
SRAM. The chip-level BIST simulation (``scripts/chip_bist_sim.sh``) runs the
same steps over the SPI pads of run chip-r's netlist with run core-r's core
and flags 8 of 8 injected faults alone. The SRAMs are simulated
with the kit's behavioural core, wrapped to hold one bit stuck.

6. Hand-off views
=================

``make handoff`` collects the views below in ``build/handoff/``, with a
manifest of every file's size and SHA-256. It rebuilds nothing. It takes each
view from the final databases and the sign-off folders as they stand, and it
stops when an input is missing or older than the database that it comes
from. None of the views is committed. On runs core-r and chip-r, with
one Liberty view per corner, it took 6 min 7 s and wrote 23 files, 671.9 MB.
With the six views per mode and corner on the same databases it took
5 min 50 s and wrote 26 files, 671.9 MB (``runs/core_views.rst``).

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - View
     - Level and corners
     - How it is made
   * - GDS
     - Chip
     - ``make chip``: the chip flow around the core's views, the kit's seal
       ring (``sealring.py``) and metal fill (``filler.py``), and Activ and
       GatPoly fill (``flow/chip/active_fill.py``). The routed core's GDS is
       merged in.
   * - GDS
     - Core
     - ``make final``: the routed core after ECO round four and tie-cell
       sharing (variant ``eco5``), with the block's own Metal1 to Metal5 fill
       1 um clear of its edge
   * - LEF
     - Core
     - ``make abstract``: OpenROAD ``write_abstract_lef`` on the final core,
       with pins, supply straps and obstructions. The chip flow reads a copy
       with the antenna areas of the block pins added
       (``flow/chip/core_view.py``).
   * - Liberty
     - Core; ``func`` and ``shift``; slow, typical, fast
     - ``make abstract``: OpenSTA ``write_timing_model`` on the final core,
       one mode and corner a session, with sign-off's extraction of that
       corner and the mode's constraints with the test controls held as in
       sign-off and without driving cells. The shift views time the scan
       ports on ``TEST_CLK``, where the four group clocks are generated
       again. Source latency is 0, so the chip counts insertion from its pad.
       Each file is named by mode and corner
       (``veneer_core_shift_fast_1p32V_m40C.lib``).
   * - Netlist
     - Both
     - Final Verilog netlist of each level, with the scan chains stitched
   * - SPEF
     - Both; slow, typical, fast
     - Sign-off's own extraction of the final layout (``signoff run``)
   * - SDC
     - Both; ``func`` and ``shift``
     - Written by OpenSTA (``write_sdc``) on the final database with all
       three corners and sign-off's SPEF loaded and the test controls held as
       in sign-off, so each port budget names its reference register. Each
       file is then read back in a fresh OpenSTA session on the hand-off
       netlist, and a warning in either session fails it.
   * - IR reports
     - Both; ``func`` and ``shift``
     - ``make ir-reports`` (``flow/ir.mk``): sign-off's power and IR on each
       level and mode, with the current scaled by 1.25 through the 0.96 V
       rail voltage at which the solver converts power, judged against
       1.20 V
   * - Pinout
     - Chip
     - From the chip database: every pad with its cell, signal and place.
       The same table stands in the pinout table, generated from runs core-r
       and chip-r.
   * - Chain map
     - Core
     - From the core database and the flow's chain file: each chain's group,
       ports, length, first and last flop. The same table stands in the scan
       chain table, generated from run core-r.

The core's SPEF names flat instances that contain ``/`` and therefore uses
``|`` as its divider. OpenROAD reads it on the database as written. A timer
on the Verilog netlist matches those names only in a copy with each slash
escaped and ``/`` as the divider, which the project's target scripts make
(``scripts/targets/corners.tcl``). A reader that forces the wrong divider
leaves the gated clock trees without parasitics (DR-23), so the annotation
must be checked (``report_parasitic_annotation``) after every read.

The chip's sign-off times its functional mode through the functional views
at the kit's corners, and its shift mode through the shift views at three
corners of its own (``shift_slow_1p08V_125C`` and so on), since signoff
chooses a macro's Liberty by corner and not by mode. At the typical corner
of the functional mode it reads ``veneer_core_typ.lib``, the functional and
shift typical views merged (``flow/scripts/merge_views.py``), because
signoff takes a block's pins and clocks for its structural checks from the
typical corner's view alone, in every mode (DR-35); the chip's functional
SDC holds ``TEST_CLK`` at 0, so the shift arcs time nothing there. The
functional views name ``TEST_CLK`` a clock pin with no arc. The chip flow
reads the functional typical view. Timing through the views is an estimate (setup
+1.437 ns and hold +0.522 ns on runs core-r and chip-r, in
``runs/core_views.rst``). Flat timing with sign-off's parasitics of both
levels (section 2) is the measured figure.

7. Runs behind the views
========================

The runs that back each view and figure are listed below, as named in the run
table.

.. list-table::
   :header-rows: 1
   :widths: 32 46 22

   * - Item
     - Result
     - Run
   * - Core sign-off
     - SIGNOFF PASS, 29 checks. Setup +0.095 ns, hold +0.031 ns over both
       modes and three corners. DRC clean with the kit's extra rules, LVS
       11 of 11.
     - core-z (``eco5``)
   * - Chip sign-off
     - SIGNOFF PASS, 30 checks. DRC clean (3 of 3), LVS
       24 of 24 with the core block proven by its own run on the same
       GDS, ``levels`` 1 of 1.
     - chip-z
   * - Antenna ratio, strict deck on the GDS
     - no marker on the core's or the chip's GDS
     - core-z, chip-z
   * - Flat timing, chip with core
     - Setup +0.095 ns (``func``) and +1.864 ns
       (``shift``) slow, hold +0.036 ns and
       +0.072 ns fast (section 2)
     - core-z, chip-z
   * - Clock insertion, skew
     - 3.137 ns from ``CLK`` and 3.216 ns from ``TEST_CLK`` slow
       (section 3); skew per shift group 0.414 ns at most slow
     - core-z, chip-z
   * - Scan shift simulation, core netlist
     - 12 chains, 11,217 bits, no error
     - core-z
   * - Scan shift simulation through the pads
     - 32,856 bits with a capture between two loads, no error
     - core-z, chip-z
   * - Memory BIST simulation, core netlist
     - no SRAM flagged without a fault, 8 of 8
       faults flagged alone
     - core-z
   * - Memory BIST simulation over SPI, chip netlist
     - 8 of 8 faults flagged alone
     - core-z, chip-z
   * - IR drop at 1.25 times the power (``make ir-reports``)
     - ``func`` 15.4% of the 2% limit, ``shift``
       10.8%, worse rail of each, core fed at the ring joins
     - core-z, chip-z
   * - Hand-off views (``make handoff``)
     - Every view of section 6 written, 26 files with their manifest,
       under 7 min
     - core-z, chip-z

The gate-level simulations use zero-delay cells, so timing of shift and
capture rests on sign-off and flat timing alone.

8. Board
========

Every output pad is ``sg13g2_IOPadOut30mA``, sized for the 10 pF board load,
which exceeds the capacitance limit in the pad's Liberty but lies inside its
tables. ``SPI_MISO`` is driven at all times and cannot share its line with
another slave. The front end holds ``SAMP_I`` and ``SAMP_Q`` for at least
1.0 ns after each rising ``SAMP_CLK`` edge. ``TEST_MODE``, ``SCAN_EN`` and
``TEST_CLK`` are tied low in flight use. In normal use each ``SCAN_OUT``
follows the last flop of its chain and toggles with core data.
