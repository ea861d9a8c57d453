.. ------------------------------------------------------------------
.. specification.rst   Design, arithmetic, resets, test and floorplan
.. ------------------------------------------------------------------

==========================
Veneer-Demod specification
==========================

1. Design
=========

Veneer-Demod is a differentially coherent demodulator for the Galileo E5
AltBOC signal, built in IHP SG13G2 as a stand-alone baseband for weak-signal
receivers on high-orbit spacecraft. A separate RF front end delivers 4-bit
complex samples at 61.38 Msps on a source-synchronous port. Each of
``NUM_CH`` channels correlates the samples against the eight-phase AltBOC
replica, or against one of its four components, in eight code-delay taps over
a 1 ms epoch. The last 32 epochs of every tap are kept in a history SRAM per
channel. A common product unit multiplies each tap's newest dump by the
conjugate of the dump *d* epochs earlier, for four programmable lags, and
accumulates the results in two double-buffered product banks. From the same
products it decides data symbols and runs a second-order frequency loop that
steers each channel's carrier. A host configures the chip, steers code delay,
reads products and symbols and starts memory BIST over SPI. The core clock is
137 MHz (7.30 ns).

The chip is built with ``NUM_CH`` = 6: three correlator slices, six history
SRAMs and two product banks, eight SRAMs in all (section 11). The units and
the clock that each one uses are listed below. Slice *s* serves channels
2\ *s* and 2\ *s*\ +1, and group clock *s* is the core clock after group gate
*s* (section 2.1).

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Unit
     - Clock
     - Function
   * - Sample capture and FIFO
     - ``samp_clk``, group 0
     - Registers ``SAMP_I`` and ``SAMP_Q`` at the west pads; 8-entry
       asynchronous FIFO with Gray pointers and an overflow flag
   * - Slot frame and distribution
     - group 0
     - Reads the FIFO in the first cycle of each two-cycle frame and
       registers the sample at the entry of every slice
   * - Correlator slice (``vd_slice``)
     - group *s* (0 to 2)
     - NCOs, code generators, replica, eight taps and the dump of two channels
   * - History ports (``vd_hist_port``)
     - group of the slice
     - Arbitration of one 256x32 SRAM per channel
   * - Product unit (``vd_product_unit``)
     - group 3
     - Dump queue, products, bank accumulation, symbol decisions
   * - Frequency loop
     - group 3
     - Loop filter per channel; owns the carrier frequency word
   * - Bank port (``vd_bank_port``)
     - group 1
     - Active bank to the product unit, frozen bank to the host
   * - Memory BIST
     - group 3
     - March C- over the eight SRAMs through their BIST ports
   * - SPI slave
     - ``spi_clk``, group 3
     - Frame decode, request and answer handshake
   * - Register block, IRQ and TPULSE
     - group 3
     - Registers, configuration bus to the slices, interrupt and time pulse
   * - Reset control
     - group 2, ``samp_clk``
     - Reset synchronizers and the test-mode bypass of every reset

1.1 Levels
----------

The design is signed off at two levels, which use the same port names. The
ports and registers are specified in the interface document, and the
integration notes give the core's boundary budgets.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Level
     - Contents
   * - ``veneer_core``
     - All logic, the eight SRAMs, clock muxes and gates, reset synchronizers
       and the process-monitor keep-out. Hardened as a block.
   * - ``veneer_chip``
     - 66 pad cells, corner cells, I/O fill, bond pads, the core ring and its
       straps, the ``veneer_core`` block, seal ring and fill.

The channel count is the parameter ``NUM_CH`` of ``veneer_core`` (default 6,
legal values 6 and 8). ``NUM_SLICE`` is ``NUM_CH``/2, so ``NUM_CH`` is even.
Section 11 gives how it was chosen.

2. Clocks and modes
===================

The chip has three functional clocks, which are mutually asynchronous, and a
test clock. Setup uncertainty is 3% of each period and hold uncertainty is
50 ps for every clock. The SDCs create these clocks and no others.

.. list-table::
   :header-rows: 1
   :widths: 18 20 12 12 38

   * - Clock
     - Source
     - Period (ns)
     - Setup unc. (ns)
     - Use
   * - ``core_clk``
     - port ``CLK``
     - 7.30
     - 0.219
     - Core, 137 MHz
   * - ``samp_clk``
     - port ``SAMP_CLK``
     - 16.29
     - 0.489
     - Forwarded sample clock, 61.38 MHz
   * - ``spi_clk``
     - port ``SPI_SCK``
     - 50.0
     - 1.5
     - SPI slave, 20 MHz at most
   * - ``test_clk``
     - port ``TEST_CLK``
     - 10.0
     - 0.3
     - Scan shift source, 100 MHz
   * - ``shift_clk0`` to ``shift_clk3``
     - group gate outputs, divide by 4 of ``test_clk``
     - 40.0
     - 1.2
     - Shift clock of each group, 25 MHz, edges 10 ns apart

The sign-off modes are ``func``, which also covers scan capture, and
``shift``. Functional ports are not timed in ``shift`` and scan ports are not
timed in ``func``. ``TEST_MODE`` and ``SCAN_EN`` are static in each mode, and
``RST_N`` is an asynchronous input. Every crossing between clocks and, in
the ``func`` mode, every path from ``RST_N`` is bounded by the
specification's maximum delay of 7.30 ns. In test mode ``RST_N`` reaches every
flop through the reset bypass, in up to 7.42 ns at the slow corner (run
chip-x), so the tester leaves the interval of the integration notes, section
5.1, between its rise and the next clock edge.

The crossings are fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Crossing
     - Direction
     - Scheme
   * - Sample FIFO pointers
     - ``samp_clk`` to and from ``core_clk``
     - Gray-coded pointers through two-flop synchronizers
   * - FIFO overflow event
     - ``samp_clk`` to ``core_clk``
     - Toggle through a two-flop synchronizer, acknowledged by a toggle back;
       drops during a report in flight are merged into one pending report
   * - SPI request and commit
     - ``spi_clk`` to ``core_clk``
     - Toggles through two-flop synchronizers; command, address and data held
       stable around the toggle
   * - SPI answer
     - ``core_clk`` to ``spi_clk``
     - Toggle through a two-flop synchronizer; read data held stable
   * - ``RST_N``, the datapath and sample path soft resets
     - pad or ``core_clk`` to ``core_clk`` and ``samp_clk``
     - Reset synchronizer: asynchronous assertion, release through two flops
   * - ``RST_N`` and ``SPI_CS_N``
     - pad to ``spi_clk``
     - No synchronizer; ``SPI_SCK`` is held low while either changes
       (section 7.1)

2.1 Clock structure
-------------------

``CLK`` enters at the middle of the north edge, over the macro-free central
channel. The root is a clock mux that selects ``TEST_CLK`` when ``TEST_MODE``
and ``SCAN_EN`` are both high (shift), and ``CLK`` otherwise. Four group clock
gates follow the root, each driving its own tree (``clk_group[3:0]``). Leaf
clock gates (``sg13g2_slgcp_1``, test enable on ``SCAN_EN``) switch off
disabled channels, idle accumulators, the rotation bank between samples,
registers between writes and the product unit datapath (about 780 flops)
between passes. The sample domain and the SPI domain each have a clock mux
that selects, in shift, the clock of group 0 and of group 3 respectively.
Every mux, gate and synchronizer is a wrapper module around one kit cell.

The root, sample and SPI muxes have no glitch protection and ``SCAN_EN``
selects all three, so ``SCAN_EN`` changes only while ``CLK``, ``TEST_CLK``,
``SAMP_CLK`` and ``SPI_SCK`` are low, and ``TEST_MODE`` changes only while
``SCAN_EN`` is low.

The tree builder places the root mux and the group gates among their sinks
and builds one tree per group from ``sg13g2_buf_8``, with clusters of 8 sinks
(the kit's fanout limit) and at most 200 um between buffers. Trees of
``sg13g2_buf_16`` took 136,000 um\ :sup:`2` on run core-h, which the
utilization could not carry. Two trials on run core-n's placement fixed the
root mux and the gates by script before the tree, at the centroids of their
sinks and with four equal trunks. The last arrival rose from 3.336 ns to
3.650 and 3.760 ns at the slow corner on placement estimates, so the flow
keeps the builder's places.

2.2 Group balance
-----------------

In ``func`` all four group gates pass every edge and the four group trees are
balanced to each other. The tree builder balances gated branches against free
ones with chains of its own delay buffers (``delaybuf_*``, about 0.1 ns each at
the slow corner). These chains overshoot. Small register branches behind leaf
gates came out up to 0.45 ns after the large accumulator and dump branches on
run core-m, and the same spread set the worst setup path of that run. The
flow therefore corrects each tree in the steps below.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Step
     - Parasitics
     - Action
   * - After the tree (``clock_balance.tcl``)
     - Placement estimates, slow corner wire capacitance
     - Each group's target is the median arrival of its sinks that no delay
       buffer feeds. Every delay buffer whose sinks arrive on average more
       than half its own delay after the target is taken out, in rounds until
       none qualifies. A group whose median arrival is then more than half a
       buffer delay before the latest group's gets a buffer ahead of its gate
       (0.15 ns until the first one is measured).
   * - ECO round one (``clock_skew_eco.tcl``)
     - Sign-off's extracted parasitics of the routed base
     - Inside each shift group, a tree buffer whose sinks come on average
       more than 0.15 ns after the group's median and whose output slew
       exceeds 0.12 ns goes one size up, in rounds until none qualifies.
       Then delay buffers whose sinks come late by more than half a stage
       are taken out, and leaf gates whose sinks come early by more than
       three quarters of a stage get one to three buffers ahead of their
       clock pin.

The second step exists because a tree balanced on placement estimates is not
balanced on the extracted layout. On run core-n the spread per group grew from
0.31 to 0.34 ns on estimates to 0.34 to 0.57 ns on sign-off's parasitics.
Inside a shift group the balance counts every sink that
shifts with the group, the SRAM clock and BIST clock pins and the flops behind
the sample and SPI muxes included. Delay buffers are matched by the last part
of their name, because the builder puts them inside the module of the branch
(``u_bank_port/delaybuf_101_core_clk``).

On run core-n the first step took out 13 delay buffers and put one buffer
(0.163 ns) ahead of the gate of group 1. Run core-n was built before the
matching of hierarchical names, the BIST clock pins, the muxed sinks and the
second step were added (commit 1fe3719). On run core-n's placement the
extended first step gave a spread per group of 0.31, 0.22, 0.32 and 0.26 ns
on estimates, against 0.31, 0.34, 0.33 and 0.28 ns, and a dry run of the
second step on run core-n's final core predicted 0.33, 0.42, 0.35 and 0.37 ns
against 0.34, 0.57, 0.40 and 0.42 ns.

Run core-o is the first build with both steps. On sign-off's parasitics of its
routed base the groups spread 0.321, 0.434, 0.399 and 0.401 ns (slow corner,
the ECO session's timer), and ECO round one took out eight delay buffers and
put 11 buffers ahead of early leaf gates.

On run core-v the tree builder left two buffers of group 1's register tree
(``clkbuf_4_14_0`` and ``clkbuf_5_28__f``) on the row beside the bank SRAMs,
each driving about 0.26 pF to registers of the bank port 230 um away. The
group spread 0.263 ns on the placement estimates after the tree and 0.638 ns on
sign-off's parasitics of the routed base, which round one could not mend by
delay buffers alone (0.626 ns on the final core). The sizing of late tree
buffers was added to round one for that reason. Run on a copy of run core-v's
final core, it sized five buffers up, and group 1 then spread 0.399 ns at the
slow corner and 0.171 ns at the fast one after routing and extraction.

The skew limit is 0.6 ns inside each shift group at every corner, and the
balance aims at 0.5 ns at the slow corner on extracted parasitics. The skew of
a group is the spread of the clock arrivals at its sinks, late and early
arrivals taken apart, so the derates do not count as skew. The skew measured on
run core-r's final core, with sign-off's parasitics read as written, is given
below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Corner
     - Group 0 (ns)
     - Group 1 (ns)
     - Group 2 (ns)
     - Group 3 (ns)
   * - Slow
     - 0.350
     - 0.526
     - 0.362
     - 0.384
   * - Fast
     - 0.134
     - 0.206
     - 0.152
     - 0.166

2.3 Shift clocking
------------------

In shift a 2-bit phase counter on the root clock enables one group gate per
``TEST_CLK`` edge. Rising edge *n*, counted from 0 at the first edge after
``SCAN_EN`` rises, clocks group *n* mod 4 only. Each group therefore shifts at
25 MHz and the four groups shift 10 ns apart in the order 0, 1, 2, 3.

The two counter flops are kit flops whose instance names contain ``noscan``,
so they are in no scan chain. They are cleared asynchronously while
``TEST_MODE`` and ``SCAN_EN`` are not both high, so the first ``TEST_CLK``
rising edge after ``SCAN_EN`` rises always clocks group 0 (DR-14). Timing in
``shift`` is analysed for this order alone. The shift SDC generates each group
clock at its gate output, from the pulse that starts at ``TEST_CLK`` edge
2\ *g*\ +1 of every eight, so its latency is that of the root tree and the gate
and never that of the path through the counter.

2.4 Insertion delay
-------------------

The insertion delay from the ``CLK`` pad to the leaf registers is budgeted at
the slow corner as below. The group tree has three levels because about
2,700 flops a group at fanout 8 need 1, 8, 64 and about 340 drivers. The trunk
is taken as the distance from the ``CLK`` pin to the core centre, half the
core edge, which is 935 um at the edge of 1,870 um (section 9.1). The plan's
0.45 ns at 880 um is scaled to that length.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Stage
     - Delay (ns)
     - Note
   * - Input pad
     - 0.30
     -
   * - Chip route to the core
     - 0.20
     -
   * - Trunk
     - 0.48
     - 935 um
   * - Root mux
     - 0.35
     -
   * - Group gate
     - 0.35
     -
   * - Group tree, three levels
     - 0.90
     -
   * - Leaf gate
     - 0.35
     -
   * - Total
     - 2.93
     - 3.07 with the 5% late derate, against 3.5

The insertion is measured flat, on the chip netlist linked with the core
netlist, each with its own sign-off parasitics and every pad-to-core net whole,
from every clock pad. It counts from the input pad's pin, as the budget above
does, so the board driver's delay into the pad that the chip SDC models is left
out. On runs core-r and chip-r the latest arrival reached 3.582 ns from
``CLK`` (group 3) and 3.875 ns from ``TEST_CLK`` at the slow corner, over the
limit: ``TEST_CLK`` had a port buffer and a repair buffer ahead of its trunk,
and each group gate drove its branch's wire directly. With a
``sg13g2_buf_16`` at each of the two clock pins and one beside each group
gate, the routed base of run core-s, timed inside run chip-r's chip, gives
3.074 ns to 3.253 ns from ``CLK`` and 3.153 ns to 3.332 ns from ``TEST_CLK``
per group, 0.856 ns from ``SAMP_CLK`` and 1.467 ns from ``SPI_SCK`` at the
slow corner. Per stage figures are in the run record of run core-s. On
release 1.1, runs core-u and chip-u, the latest arrival is 3.259 ns from
``CLK`` and 3.273 ns from ``TEST_CLK`` (group 3 in both), 0.849 ns from
``SAMP_CLK`` and 1.483 ns from ``SPI_SCK`` at the slow corner, within the
limit.

3. Sample path
==============

Samples are captured at the west pads on ``samp_clk`` and written to the
8-entry FIFO one edge later. The core runs a fixed two-cycle slot frame from a
one-bit frame counter. The FIFO is read only in the first cycle of a frame and
only when it is not empty, and the read sample is registered, with a valid
bit, at the entry of every slice. Each slice takes the sample for channel
2\ *s* in one cycle (slot A) and for channel 2\ *s*\ +1 in the next (slot B). A
sample that arrives one cycle late waits for the next frame, so a sample can
never reach the other channel's state (DR-2).

The FIFO drains 1/(2 x 7.30 ns) = 68.49 Msps against 61.38 Msps, a margin of
11.6%. Its occupancy stays below three entries in normal operation, and an
overflow drops the sample and sets ``FIFO_OVF``.

The pipeline from the FIFO output to the tap accumulators is fixed in the
table below, counted in core cycles from the cycle in which the FIFO is read.
The accumulator of slot B is written at the end of cycle 4, so five cycles
pass from the FIFO output to the last accumulator.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Cycle
     - Stage
     - Place
   * - 0
     - FIFO read into the read register
     - West edge, core middle
   * - 1
     - Slice input register, one copy per slice
     - Entry of each slice
   * - 2
     - Channel 2\ *s* takes the sample: code NCO low half, carrier NCO step,
       replica and tap phase indices; the rotation bank loads the eight
       rotations of the channel's carrier parity
     - Slice
   * - 3
     - Tap accumulate of channel 2\ *s*; channel 2\ *s*\ +1 takes the sample,
       and the rotation bank loads its rotations from a held copy of the
       sample; code NCO high half of channel 2\ *s*
     - Slice
   * - 4
     - Tap accumulate of channel 2\ *s*\ +1; its code NCO high half
     - Slice

A tap's rotation index is the carrier index plus twice its replica index, so
its lowest bit is the carrier parity of the channel, common to every tap. The
rotation bank therefore holds only the eight rotations of that parity for the
slot accumulated next, and each tap selects one of eight. The product index
and a one-hot state select are registered a cycle ahead, so the accumulate
cycle starts from flops: an 8:1 select, the AND-OR state select (zero for an
epoch's first sample), a 7-bit add of the low bits and an increment, decrement
or hold of the upper 9 bits, with the clamp tests formed from the state. The
accumulate cycle is budgeted at 5.3 ns of the 7.30 ns period at the slow
corner, with scan flops, OCV and uncertainty included. Synthesis without
wires gives 4.44 ns for it and 5.00 ns for the code generators.

The code NCO's 32-bit add is split over the two cycles of a sample into 16-bit
halves with a registered carry, so the chip carry that steps the chip counter
and the code generators comes from a 16-bit add. The carrier NCO makes one
32-bit add per sample.

4. Arithmetic
=============

This section fixes the arithmetic. The reference model and the RTL agree with
it bit for bit. Two's complement is used throughout, and ``>>>`` is an
arithmetic shift right (floor).

4.1 Samples and epochs
----------------------

A sample is a pair (*I*, *Q*) of 4-bit two's complement values (-8 to 7). A
channel sees every sample that the FIFO delivers from its enable on. At enable
the channel's state is reloaded: the code and carrier NCO phases, the chip
counter and the epoch number are 0, the code generators hold their start
values, every tap delay line entry holds replica index 0, the accumulators are
0 and the history count is 0.

Each sample of an enabled channel is processed in this order:

1. At the first sample of an epoch, the carrier step is the channel's carrier
   frequency word as it stood in the cycle before the sample was taken
   (section 4.5), and a pending code steer is added to the code step for this
   sample only.
2. The subcarrier segment and the code bits are taken from the code NCO state
   before this sample's update, and the replica index *r* is formed
   (section 4.3).
3. *r* enters the tap delay line. Tap *k* (0 to 7) uses the index that
   entered *k* x ``SPACING`` samples earlier; tap 0 uses this sample's index.
4. The carrier index is ``carrier_phase[31:28]`` before this sample's
   update. Tap *k* accumulates rotation (carrier index + 2\ *r*\ :sub:`k`) mod
   16 of the sample (sections 4.4 and 4.6).
5. The carrier phase advances by the epoch's step and the code phase by the
   code step. A carry out of the 32-bit code phase advances the chip counter
   and all four code generators. When the chip counter reaches
   ``EPOCH_CHIPS`` it returns to 0, the generators reload their start values,
   and this sample closes the epoch: the taps are dumped and the accumulators
   restart from 0 with the next sample.

The nominal code step is 715,827,883, which gives one chip every 6 samples
(10.23 Mcps at 61.38 Msps). A code steer is a signed 32-bit value added to the
code step, clamped to 0 to 2\ :sup:`32`-1, for the first sample of the next
epoch; it then reads back 0. A steer written in the cycle in which that
sample is taken, or in the cycle before, is kept for the epoch after. At the
nominal ``EPOCH_CHIPS`` of 10,230 an epoch is 61,380 samples, 1 ms or
136,986 core cycles.

When a channel is disabled its clocks stop and its state is held, so
``CARR_PHASE``, the epoch number and the history count stay readable. A dump
write in progress at the disable stops. The dump reaches no pass, and neither
the epoch number nor the history count advances. A dump whose eight writes are
done when the enable falls is complete. Both counts include it, and its pass
is dropped if it has not started.

The subcarrier segment (0 to 7) is::

    seg = (4*chip[0] + ((code_phase[31:24]*12) >> 8)) mod 8

which divides each chip into 12 segments, 1.5 periods of the 15.345 MHz
subcarrier.

4.2 Primary code generators
---------------------------

Each channel has four generators (E5a-I, E5a-Q, E5b-I, E5b-Q), each made of two
14-bit registers. Once per chip each register steps as::

    state <= {state[12:0], parity(state & MASK)}

Its output is ``state[13]`` before the step, and the generator's code bit is
the XOR of its two outputs. Code bit 0 stands for +1 and 1 for -1. ``MASK`` is
bits 14 to 1 of the octal generator polynomial of the Galileo OS SIS ICD,
section 3 (the polynomial shifted right by one bit), because bit 0 of the
polynomial is the feedback input itself and takes no tap. The masks are given
below.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Component
     - Register 1 polynomial
     - Register 1 mask
     - Register 2 polynomial
     - Register 2 mask
   * - E5a-I
     - 40503 (octal)
     - ``14'h20A1``
     - 50661 (octal)
     - ``14'h28D8``
   * - E5a-Q
     - 40503
     - ``14'h20A1``
     - 50661
     - ``14'h28D8``
   * - E5b-I
     - 64021
     - ``14'h3408``
     - 51445
     - ``14'h2992``
   * - E5b-Q
     - 64021
     - ``14'h3408``
     - 43143
     - ``14'h2331``

Each mask gives a sequence of the full period of 16,383 chips. The start values
are host registers, register 1 in bits 13 to 0 and register 2 in bits 27 to 14,
with register bit 13 as the first output. The generators load them at every
epoch start and at channel enable. As a check, register 1 at all ones and
register 2 at 30305 (octal) give an E5a-I code whose first 32 chips are
``32'h3CEA9DA7``, first chip in the most significant bit (DR-17).

4.3 Replica phase index
-----------------------

The replica phase index *r* (0 to 7) stands for the replica
exp(j\ *r*\ pi/4). The 3-bit ``REPLICA`` field of ``CH_CFG`` selects it, with
*b* the code bit of the named component.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - REPLICA
     - Replica
     - Index
   * - 0
     - Full AltBOC
     - ``vd_altboc_lut``\ (code bits {E5a-I, E5a-Q, E5b-I, E5b-Q}, seg)
   * - 1
     - E5a-I
     - (-seg + 4\ *b*) mod 8
   * - 2
     - E5a-Q
     - (-seg + 2 + 4\ *b*) mod 8
   * - 3
     - E5b-I
     - (seg + 4\ *b*) mod 8
   * - 4
     - E5b-Q
     - (seg + 2 + 4\ *b*) mod 8
   * - 5 to 7
     - Full AltBOC
     - As 0 (reserved values)

The full AltBOC table is generated by the reference model from the AltBOC
signal definition of the Galileo OS SIS ICD, section 2.3, as the phase of the
constant-envelope sum quantized to eight phases. The generated module
``vd_altboc_lut`` is committed with its generator.

The full replica is meant for search. A channel that demodulates data tracks a
single data component, because the data and secondary-code signs of the four
components differ from epoch to epoch and their sum can cancel (DR-3).

4.4 Rotation
------------

Rotation by index *p* (0 to 15) multiplies the sample by exp(-j2pi\ *p*/16),
scaled by 5/2::

    rot_i = (I*C[p] + Q*S[p]) >>> 1
    rot_q = (Q*C[p] - I*S[p]) >>> 1

with C[*p*] = round(5 cos(2pi\ *p*/16)) and S[*p*] = round(5 sin(2pi\ *p*/16)),
rounded half away from zero. The table below gives the values.

.. list-table::
   :header-rows: 1
   :widths: 10 5 5 5 5 5 5 5 5 5 5 5 5 5 5 5 5

   * - *p*
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - C
     - 5
     - 5
     - 4
     - 2
     - 0
     - -2
     - -4
     - -5
     - -5
     - -5
     - -4
     - -2
     - 0
     - 2
     - 4
     - 5
   * - S
     - 0
     - 2
     - 4
     - 5
     - 5
     - 5
     - 4
     - 2
     - 0
     - -2
     - -4
     - -5
     - -5
     - -5
     - -4
     - -2

The results lie in -32 to +32, so every rotation is held as 7-bit I and Q.
The sample (-8, -8) gives +32 at *p* = 6 (Q) and *p* = 10 (I), which 6 bits
cannot hold (DR-18). The rotation bank holds the eight rotations of one
carrier parity (section 3).

4.5 Carrier NCO and the carrier word
------------------------------------

The carrier NCO is a 32-bit phase whose step is the channel's carrier
frequency word, a signed 32-bit value. The slice registers the word in every
cycle from the end of an epoch (or the enable) up to the cycle before the
epoch's first sample is taken, and uses that value for every step of the
epoch.

The frequency loop owns the word and its integrator. Epochs are numbered from
0 after enable, and dump *k* closes epoch *k*. The loop update for dump *k*
ends after the first sample of epoch *k*\ +1 and before the first sample of
epoch *k*\ +2, as long as ``EPOCH_CHIPS`` is at least its minimum (section 5).
Epoch *k*\ +2 therefore runs on the word after the loop has processed dumps 0
to *k*, and epochs 0 and 1 run on the word present at enable. When the sample
stream pauses, every pending update completes, so an epoch that starts after a
pause uses the updates of every dump made before it.

A host write of ``CARR_FREQ`` is a load request, which reaches the loop one
core cycle after the register block's access cycle. The register block
decodes the address in the cycle that the SPI request reaches it and acts in
the next, which is its access cycle. The request sets both the word and the
integrator to the written value at once, so a host write is never lost
(DR-5). The written value wins over the loop updates of every dump of that
channel whose registers loaded before the request (*T*\ +2, section 4.7).
Those updates are dropped, whether they are in the history write, in the
queue, in a pass or in the loop pipeline. An update in the same cycle as the
request is dropped too. Dumps whose registers load in the cycle of the request
or later update from the written value. Release of the datapath soft reset
loads each integrator from its word.

4.6 Taps and accumulation
-------------------------

Each tap has a 16-bit I and a 16-bit Q accumulator. Every sample adds the tap's
rotation to both and clamps the results to -32,767 to +32,767. Any clamp sets
the channel's sticky ``SAT`` flag. ``SPACING`` is 1 to 4 samples (the field
holds ``SPACING``-1). The tap named by ``PROMPT_TAP`` is the prompt.

4.7 Dump and history
--------------------

At each epoch end the eight taps are copied to dump registers, which frees the
accumulators at once, and are written to the channel's history SRAM over the
next eight cycles. The address is {``hist_epoch``\ [4:0], tap[2:0]} and the
word is {I[15:0], Q[15:0]}, I in bits 31 to 16. ``hist_epoch`` counts the dumps
since reset or enable modulo 32, so the first dump goes to slot 0.

The dump timing is fixed. With *T* the cycle in which the channel takes the
epoch's last sample (cycle 2 or 3 of section 3), the chip counter wraps in
*T*\ +1 and the dump registers load in *T*\ +2, when the channel's epoch pulse
is high. The history writes of taps 0 to 7 follow in *T*\ +3 to *T*\ +10, a
done pulse to the product unit in *T*\ +11, and ``hist_epoch`` advances after
it.

Each channel keeps a history count of 6 bits, incremented at each dump and
saturating at 32. The count includes the current dump. A product at lag *d*,
and every symbol and loop update that uses it, is valid only when the count is
greater than *d*, so nothing reads history that was not written in the current
run (DR-4). Lags are 0 to 31, and lag 31 becomes valid at the 32nd dump
(DR-16). Lag 0 multiplies each dump by itself and is valid at every dump. The
count is cleared at enable and kept while the channel is disabled.

4.8 Products and banks
----------------------

For the dump at slot *e*, for each tap *t* and lag slot *l* with lag
*d*\ :sub:`l`, the product unit forms, with cur the dump at slot *e* and past
the dump at slot (*e* - *d*\ :sub:`l`) mod 32::

    x_i = cur_i*past_i + cur_q*past_q
    x_q = cur_q*past_i - cur_i*past_q
    y   = sat24(x >>> SCALE)
    new = sat24(old + y)

The product is exact. Because the accumulators never reach -32,768, \|x\| is at
most 2 x 32,767\ :sup:`2`, which is below 2\ :sup:`31`, so 32 bits hold it.
``sat24`` clamps to -(2\ :sup:`23`-1) to 2\ :sup:`23`-1. ``SCALE`` is 0 to 15.
*old* is the entry {I[23:0], Q[23:0]} (I in bits 47 to 24) at address
{channel[2:0], tap[2:0], lag slot[1:0]} of the active bank. The channel field
keeps three bits at six channels, so the entries of channels 6 and 7 are never
written.

A channel's first pass after a bank swap, a datapath reset or its enable writes
every {tap, lag slot} entry of that channel in the active bank, without reading
it: *y* where the product is valid, and 0 where it is skipped. Later passes
read and write only the valid entries and leave skipped entries as they are
(DR-12).

The host swaps banks by command. A swap takes effect between passes, and the
host reads the frozen bank, which is the one not active.

4.9 Symbols
-----------

Each channel decides data symbols from the real part of *y* for the prompt tap
at lag slot ``SYM_SLOT``. A symbol spans ``SYM_LEN`` dumps (1 to 32; the field
value 0 means 32). The symbol lag is set to the secondary-code period of the
tracked data component (4 epochs on E5b-I, 20 on E5a-I), so the secondary code
cancels and the decision is the differential data bit.

The first ``SYM_OFFSET`` dumps after enable or datapath reset belong to no
symbol. The dump that brings the history count to ``SYM_OFFSET``\ +1 starts
the first symbol, and the following dumps are grouped into symbols of
``SYM_LEN`` dumps. The real parts are summed over the symbol. The sum is
exact, because its magnitude stays below 32 x 2\ :sup:`23`. At the symbol's
last dump the bit 1 is decided when the sum is negative and 0 otherwise, and
it is shifted into bit 0 of the 32-bit symbol register. A symbol in which any
dump had its ``SYM_SLOT`` product skipped is dropped and not shifted in
(DR-13). The symbol state is updated only at the end of a pass, and a pass of
a channel that was disabled while it ran makes no update. Enable clears the
symbol register, its count and ``SYM_FULL``, and keeps ``SYM_OVF``.

The symbol register counts the bits shifted in since it was last read. The
count reaching 32 sets ``SYM_FULL``, and a bit shifted in while ``SYM_FULL``
is set sets the sticky ``SYM_OVF``. A read of ``SYMBOLS`` sets the count to
the number of symbols shifted in since the word was fetched, as the interface
document states.

4.10 Frequency loop
-------------------

With its enable bit set, each channel's loop updates once for every valid
product of the prompt tap at lag slot 0, with *x* = *y* of that product::

    e     = (x_i >= 0) ? x_q : -x_q
    integ = integ + (e >>> KI)
    word  = integ + (e >>> KP)

The error *e* (24 bits, sign-extended) does not change when the product flips
sign. ``KP`` and ``KI`` are 0 to 31, and the integrator and word wrap at
32 bits. The word drives the carrier NCO as section 4.5 states. With the enable
bit clear the word and integrator hold. An update is made only at the end of
a pass whose channel stayed enabled, and never for a dump whose registers
loaded before a host write of the word (section 4.5). The loop is a four-stage
pipeline that writes the loop state in its last stage only. Stage 3 reads the
integrator of the channel it holds, as that register will stand at the end of
the cycle, so a host write, the reload and an update of the same channel in
stage 4 are all seen, and stage 4 adds from a register.

5. Product unit schedule
========================

The product unit serves dumps in arrival order from a queue of channel numbers.
Channels that dump in the same cycle are queued in channel order. A pass
takes every setting it uses (lags, ``SCALE``, ``PROMPT_TAP``, ``SYM_SLOT``,
gains and loop enables) at its start. One pass covers 8 taps and 4 lags. Each
product needs one past word from the history SRAM and a read and a write of
its bank entry, so a pass with every lag valid, other than a first pass
(section 4.8), takes the cycles below.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Cycles
     - Note
   * - History reads (8 current, 32 past)
     - 40
     - Overlapped with the bank cycles
   * - Bank read-modify-write, 32 products x 2 cycles
     - 64
     -
   * - Pipeline fill from the pass start to the first bank read
     - 9
     - Pass launch, history read, operand register, two multiplier stages,
       product FIFO
   * - Bank waits for read data (two cycles) and the end cycle
     - 3
     -
   * - Pass
     - 76
     -

The multiplier splits each past operand into its signed upper and unsigned
lower byte. Its first stage registers eight 16x8 partial products of 24 bits,
its second sums them exactly to 33 bits, and the result is scaled and clamped
on its way into a four-entry product FIFO. A past read is issued only while a
FIFO place is reserved for it. The bank update keeps two entries, so one read
is in flight while the previous sum is written, and the bank takes one product
every two cycles.

A pass is counted from the cycle in which it leaves the queue to the cycle in
which it ends, so queued passes start that many cycles apart. Its length
depends on the number of valid lag slots, as listed below. A first pass writes
every entry without a read, so its length also depends on which slots are
valid.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Valid lag slots
     - Later pass (cycles)
     - First pass (cycles)
   * - 0
     - 3
     - 36
   * - 1
     - 30
     - 40 to 43
   * - 2
     - 44
     - 41 to 43
   * - 3
     - 60
     - 52 to 54
   * - 4
     - 76
     - 64

From two valid slots on, a later pass takes 12 cycles plus 16 for each slot,
which is two bank cycles for each of the slot's eight products. A first pass
with every lag valid is 12 cycles shorter than a later one.

Six coincident dumps take 6 x 76 = 456 cycles of passes. With *T* the cycle of
section 4.7 for channel 0, the first pass starts in *T*\ +13, two cycles after
the done pulse, and the last pass ends in *T*\ +468. These 469 cycles are
0.34% of the 136,986 cycles of a nominal epoch. At eight channels the passes
take 8 x 76 = 608 cycles and the last one ends in *T*\ +620, 621 cycles from
*T*. Each history port carries 48 accesses a channel per epoch: 8 dump writes
and 40 product reads.

``EPOCH_CHIPS`` has a minimum of 64 at six and at eight channels, because these
needs hold only when every pass started by one set of dumps ends within one
epoch of the slowest channel:

* The carrier word rule of section 4.5 needs the loop update for dump *k*
  before the first sample of epoch *k*\ +2.
* A lag-31 product of dump *k* reads the slot that dump *k*\ +1 writes, so
  the pass must end before the channel's next dump. No logic guards this case.
* A queue of ``NUM_CH`` entries is enough only if no channel dumps twice
  before its pass.

An epoch of 64 chips is 384 samples, or 857 core cycles, against 469 cycles
for six coincident dumps and 621 for eight, margins of 45% and 28%. The 469
cycles span 210.2 samples (35.0 chips) and the 621 cycles 278.3 samples
(46.4 chips), so the smallest epoch that still meets the three needs is
36 chips at six channels and 47 at eight. With a code step above nominal the
epoch shortens, so the real minimum is 384 samples an epoch. Tests use 64
chips or more.

If a channel dumps while its previous dump is still waiting in the queue, the
channel keeps its place, its pass uses the newest dump and ``QUEUE_OVF`` is
set. The products, symbol and loop update of the older dump are lost, and that
channel's symbol alignment is not specified until its next enable. A queued
dump of a channel that is disabled leaves the queue without a pass.

A host read of a history SRAM has the lowest priority at its port. To bound
its wait, the product unit drops its read request for one cycle after every
seven in a row, so a host read is granted within 16 cycles of its request
(8 dump writes and 8 product cycles).

6. Memories
===========

The eight SRAMs are the kit's single-port macros with a BIST port, each behind
its own wrapper module. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 30 8 18 24

   * - Use
     - Macro
     - Count
     - Size (um)
     - Contents
   * - History, one per channel (``vd_sram_256x32``)
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 6
     - 416.64 x 118.78
     - 8 taps x 32 epochs, 16-bit I and Q
   * - Product banks 0 and 1 (``vd_sram_256x48``)
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 2
     - 596.48 x 118.78
     - 8 channel slots x 8 taps x 4 lags, 24-bit I and Q

The macro area is 438,631 um\ :sup:`2` (0.439 mm\ :sup:`2`). Every pin of a
macro sits on one long edge. ``A_DLY`` is tied to 1 and read data is
registered in the wrapper with no logic before the first flop, because the
macro's clock-to-output is up to 5.4 ns at the slow corner, which leaves about
1.5 ns of the period. Read data is available two cycles after a granted
request. In shift the wrapper holds ``A_MEN`` and ``A_BIST_EN`` low. Each
history SRAM runs on the group clock of its slice, and the product banks run
on group 1.

The access order at each SRAM is given below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - SRAM
     - Requests, highest priority first
   * - History
     - BIST (exclusive), dump write, product read, host read
   * - Active bank
     - BIST (exclusive), product unit read-modify-write
   * - Frozen bank
     - BIST (exclusive), host read

A dump write is never refused outside BIST, because the slice cannot hold it.
A host read of a history SRAM returns the old or the new word of a slot that
is being written, depending on whether its grant comes before the dump write
of that address.

6.1 Memory BIST
---------------

BIST is a March C- controller in RTL that drives one common bus to the BIST
ports of every SRAM with ``A_BIST_EN`` high. The bus enters each wrapper
through two flop stages. The six elements are up(w0), up(r0, w1), up(r1, w0),
down(r0, w1), down(r1, w0) and up(r0), with all-zero and all-one words as
backgrounds, which is 10 x 256 = 2,560 access cycles. Every wrapper compares
its own read data and keeps a sticky fail bit, and the host reads one
pass/fail bit a SRAM (interface, section 3.1).

A host write of ``BIST.START`` runs these steps:

1. ``BUSY`` is set and ``DONE`` and ``FAIL`` are cleared. The controller
   waits until the dump writes and the product unit have been idle for 16
   cycles in a row. The wait has no time limit.
2. The datapath soft reset is asserted and held to the end of the run, and
   ``A_BIST_EN`` is raised and the wrapper fail bits are cleared. The reset
   clears every history count, symbol and loop integrator, so the history
   and both product banks are discarded (DR-15).
3. Each wrapper holds ``A_MEN`` and ``A_BIST_MEN`` low from one cycle before
   to one cycle after each change of ``A_BIST_EN``, because the kit's
   datasheet allows no access in those cycles (DR-6). An assertion in each
   wrapper checks these guard cycles. The controller waits 12 cycles for
   the bus stages and the guard.
4. The March elements run. After a 12-cycle flush for the last compares,
   ``A_BIST_EN`` falls with the same guard and the fail bits are latched.
5. After a further 12 cycles, ``DONE`` and ``STATUS.BIST_DONE`` are set,
   ``BUSY`` clears, and the datapath soft reset follows ``CTRL.DP_RESET``
   again.

With the datapath idle, a run takes 16 + 12 + 2,560 + 12 + 12 = 2,612 core
cycles (19.1 us) from the start of the idle wait to ``DONE``, and the
datapath soft reset is held for 2,596 of them. SRAM contents after a run are
not specified. The reset history counts and the first pass of section 4.8 make
sure that none of them is used. A ``START`` while ``BUSY`` is ignored. A dump
write that met a BIST run would be dropped, which the idle wait and the hold
prevent.

7. Resets
=========

7.1 Reset sources
-----------------

Five resets act on the design. Each one is asserted asynchronously in every
flop that it clears and released in each clock domain through a two-flop
synchronizer, except where the table says otherwise. The reset control sits
on group 2.

.. list-table::
   :header-rows: 1
   :widths: 18 16 36 30

   * - Reset
     - Source
     - Clears
     - Keeps
   * - Chip reset
     - ``RST_N`` low
     - Everything in every domain. Sets ``CTRL.DP_RESET`` and
       ``CTRL.SAMP_RESET``, so the datapath and sample path stay in reset
       until the host clears them.
     - SRAM contents (not specified after reset)
   * - Datapath soft reset
     - ``CTRL.DP_RESET`` or a BIST run
     - Slices (NCOs, code generators, delay lines, accumulators, dumps,
       ``SAT``), every per-channel register except ``CARR_FREQ``, the product
       queue and passes, history counts, symbol units, loop integrators,
       TPULSE epoch count, active bank select
     - Register block and global registers, ``CARR_FREQ`` words, sample path,
       SPI, SRAM wrappers and their contents
   * - Sample path soft reset
     - ``CTRL.SAMP_RESET``
     - Both FIFO sides: pointers, both pointer synchronizers, capture valid,
       FIFO read register valid, slot frame, slice input registers, overflow
       report in flight
     - Everything else, ``FIFO_OVF`` included
   * - Frame reset
     - ``SPI_CS_N`` high
     - SPI bit counter, shift register and ``SPI_MISO``
     - Request, commit and answer toggles, held command, address and data
       (DR-1)
   * - BIST hold
     - BIST run, steps 2 to 5
     - As the datapath soft reset
     - As the datapath soft reset

The carrier frequency word is reset by ``RST_N`` alone (to 0), so that a
datapath reset or a BIST run keeps the Doppler estimate, and the integrator is
reloaded from it in the first cycle after the release (DR-5).

A soft reset is asserted at the second core edge after its request rises (the
``CTRL`` write or the start of the BIST hold). The quiet flag of that reset
sets at the first of those edges and clears at the first edge after the
request has cleared, but no earlier than the fourth edge after the assertion.
The clear reaches the flops of its domain at no fixed time in the cycle, up to
about two cycles after the assertion, so every output of the domain that a
register outside it reads is held at its reset value while the flag is set.
For the datapath these outputs are the history and bank requests, the epoch
pulses to the time pulse, the symbol, saturation and bank flags, the BIST idle
inputs and the register block's datapath flag, and the ``CARR_FREQ`` words and
the queue overflow report take no update. For the sample path they are the
slice inputs and the FIFO overflow report. A request must last three core
cycles to assert the clear for one.

``RST_N`` releases the ``core_clk`` domain at the second core edge after it
rises (the third, where the first synchronizer flop resolves late). The
datapath and the sample path stay in reset until the host clears ``CTRL``.
The SPI domain has no synchronizer, because
``SPI_SCK`` stops between frames and could not clock one. ``RST_N`` and
``SPI_CS_N`` release its flops directly, so the host keeps ``SPI_SCK`` low
while ``RST_N`` or ``SPI_CS_N`` changes and gives the first ``SPI_SCK`` rising
edge at least 50 ns after ``RST_N`` rises.

The datapath soft reset is released at the second core edge after the edge at
which ``CTRL`` is written, or at which the BIST run ends. The slices run from
that edge. The register block accepts channel, history and bank accesses from
the third edge, when its own datapath flag sets.

The sample path soft reset releases the FIFO read side at the second core edge
after ``CTRL.SAMP_RESET`` clears, and the write side at the second
``SAMP_CLK`` edge. The write pointer reads zero through the release, so the
FIFO stays empty. The first sample is captured at the third ``SAMP_CLK`` edge
and written to the FIFO at the fourth.

7.2 A reset of one domain alone
-------------------------------

A reset of one clock domain never leaves a crossing half-reset. The outcome of
each partial reset is as follows.

* Datapath soft reset alone (``core_clk``): the sample path keeps running, the
  FIFO is still read every frame and the slices drop the samples, so the FIFO
  does not fill. The SPI slave and register block keep working. Accesses to
  datapath addresses read 0 and write nothing, and a history or bank read
  still waiting for its data when the reset is asserted ends with 0.
* Sample path soft reset: both sides of the FIFO are reset together, so the
  pointers cannot disagree. Samples in the FIFO read register and the slice
  input registers are dropped, and samples that have reached a slice (cycle 2
  of section 3 or later) still reach the accumulators. Samples are dropped
  until the write side is released, which needs ``SAMP_CLK`` to run.
  ``FIFO_OVF`` keeps its value, and an overflow report still in flight is
  lost.
* Frame reset (SPI domain): only frame state is cleared. A request whose toggle
  has flipped completes in the core whatever ``SPI_CS_N`` does afterwards, and
  no second request is made.
* The ``samp_clk`` domain is reset only by ``RST_N`` and the sample path soft
  reset, and each of them resets the read side too. With ``SAMP_CLK``
  stopped, the write side keeps its state until the clock runs again.

A channel that is enabled or re-enabled starts as described in section 4.1.
A channel that is still enabled when the datapath soft reset is released
starts a new run in the same way. The first dump of a new run is not
sample-exact relative to the SPI write that enabled it. Channels enabled by
one write can start up to one sample apart.

7.3 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset. The
behaviour of each port is given below.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Port
     - In reset
     - Behaviour
   * - Sample port
     - ``RST_N`` or sample path soft reset
     - Samples are dropped and ``FIFO_OVF`` is not set
   * - Sample port
     - Datapath soft reset only
     - Samples pass the FIFO and are dropped at the slices
   * - SPI
     - ``RST_N``
     - Frames are ignored and ``SPI_MISO`` is low. The slave restarts its
       frame when ``RST_N`` rises, so a host that was inside a frame raises
       ``SPI_CS_N`` before its next ``SPI_SCK`` rising edge. Edges after the
       release with ``SPI_CS_N`` still low are decoded as a new frame.
   * - SPI
     - Datapath soft reset or BIST run
     - Global registers work. Per-channel registers and the history and bank
       windows read 0 and ignore writes, from the first core edge after the
       request until the third core edge after the release (section 7.1).
   * - Configuration bus
     - Datapath soft reset
     - Carries no transfer, because the register block refuses datapath
       accesses
   * - Test ports
     - Not applicable
     - Resets are bypassed in test mode (section 8)

7.4 Minimum lengths
-------------------

Each reset must last long enough for everything that it clears. The minimum
lengths are derived below.

.. list-table::
   :header-rows: 1
   :widths: 16 38 24 22

   * - Reset
     - What sets the length
     - Cycles
     - Minimum
   * - ``RST_N`` low
     - Asynchronous clear through the reset tree (bounded at 7.30 ns) plus the
       kit flop's 0.85 ns minimum reset pulse at the slow corner. Raised to
       three ``SAMP_CLK`` periods so that both synchronizers of the FIFO and of
       the SPI handshake in ``core_clk`` and ``samp_clk`` are also clocked
       twice with their input held.
     - 6.8 ``CLK`` and 3.1 ``SAMP_CLK`` periods; no ``SPI_SCK`` edge
       needed
     - 50 ns
   * - Datapath soft reset
     - Asynchronous clear of every datapath flop that holds state or a valid
       bit. The synchronizer holds the reset for two core edges after its
       source clears, which covers the one cycle that the product unit needs.
     - 3 ``CLK`` of request, one at the source
     - 21.9 ns
   * - Sample path soft reset
     - Asynchronous clear of both sides; the write side is stretched to two
       ``SAMP_CLK`` edges by its own synchronizer
     - 3 ``CLK`` of request, one at the source
     - 21.9 ns
   * - Frame reset
     - Asynchronous clear of about 100 SPI flops through a small tree, with
       margin to one ``SPI_SCK`` period
     - 1 ``SPI_SCK``
     - 50 ns
   * - BIST hold
     - Length of the run
     - 2,596 ``CLK``
     - 19.0 us

Every leaf clock gate opens while its reset is asserted, so gated registers
take their reset values even when the reset net starts low. Registers without
a reset (FIFO and product FIFO storage, multiplier operand and carry-save
registers, partial-product and prompt registers) are read only behind a valid
bit or after they have been written, so no control output is unknown after
reset in a four-state simulation.

The soft resets cannot be shorter than their minimum in use. A bit of ``CTRL``
can only be cleared by a second SPI write frame, at least 56 ``SPI_SCK``
periods (2.8 us) after the first, and a BIST run holds the datapath reset for
thousands of cycles. ``RST_N`` is the only reset that a test drives at exactly
its minimum.

8. Test
=======

Full scan has twelve chains in four groups of three. Chain *c* belongs to group
*c*/3 (integer division), so chains 0 to 2 shift on ``shift_clk0`` and chains 9
to 11 on ``shift_clk3``. A module instance belongs to the group whose clock it
uses. The groups hold the units below, with the flop counts of the chain map
of run core-g.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - Group
     - Units
     - Flops
   * - 0
     - Slice 0 and the history ports of channels 0 and 1; the sample domain
       (which shifts on group 0), FIFO read side, slot frame and distribution
     - 2,621
   * - 1
     - Slice 1, the history ports of channels 2 and 3, and the bank port
     - 2,638
   * - 2
     - Slice 2 and the history ports of channels 4 and 5; reset control
     - 2,478
   * - 3
     - Product unit (both its clocks), frequency loop, BIST,
       register block, SPI core side and SPI domain (which shifts on
       group 3), IRQ and TPULSE
     - 2,616

Group sizes are within 7% of each other, and chain lengths within a group
differ by at most one flop. Run core-r puts 10,414 flops into
the chains, 826 to 893 flops a chain, and the scan
chain table lists the chains of the final core. A load takes four
``TEST_CLK`` periods for each flop of the longest chain, 893 x
40 ns = 35.7 us on run core-r.

Chains are stitched by placement. They stay inside their group, start and end
near their pads, follow the leaf clock nets, and never end on the first stage of
a synchronizer. The two shift phase counter flops stay out of every chain
(section 2.3). The scan ports stand in the RTL with ``SCAN_OUT`` tied low and
``SCAN_IN`` unread. The flow drives each ``SCAN_OUT`` from its chain's last flop
through a port buffer, and puts delay cells ahead of each chain's first flop
until its hold is met, because the scan inputs' hold budget lies a whole shift
insertion below the clock (integration notes, section 2).

Test mode is ``TEST_MODE`` high. In test mode every reset source (both reset
synchronizers, the datapath and sample path soft resets, the BIST hold and the
frame reset) is bypassed to the ``RST_N`` pad, and ``RST_N`` is held high in
shift, so no chain position is held in reset while it shifts (DR-7). In shift
(``SCAN_EN`` high) the root clock is ``TEST_CLK`` and the groups are clocked as
section 2.3 states. Leaf gates pass every edge because their test enable is
``SCAN_EN``. The SRAM wrappers hold ``A_MEN`` and ``A_BIST_EN`` low. In capture
(``SCAN_EN`` low) the root clock is ``CLK``, all four groups pass every edge,
and the sample and SPI domains take ``SAMP_CLK`` and ``SPI_SCK``. ``SCAN_EN``
and ``TEST_MODE`` change as section 2.1 states.

9. Floorplan
============

9.1 Core size
-------------

The core is square, with a square keep-out of a sixth of the core edge in its
north-east corner for the process monitor. Utilization is 53% of the core area
less the keep-out. A core of edge *E* offers 0.53 x (35/36) x *E*\ :sup:`2` for
cells and SRAM, because the keep-out takes (*E*/6)\ :sup:`2`. The cells are
counted from the synthesized netlist with every flop at the area of its scan
flop, and grown by 17.5% for the clock tree, hold buffers and repair. The
SRAMs count at their macro size.

The plan, the two first syntheses and the final core are compared below. The
synthesis at eight channels decided the channel count (section 11), and the
synthesis at six channels set the edge.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Item
     - Plan
     - Eight channels
     - Six channels
     - Run core-r
   * - Instances
     - about 32,000
     - 96,318
     - 71,652
     - 61,900 at synthesis, 71,119 placed
   * - Flops
     - about 10,000
     - 13,083
     - 10,117
     - 10,556 registers
   * - Cells with scan flops (um\ :sup:`2`)
     - 
     - 1,506,355
     - 1,148,451
     - 
   * - Cells after tree and repair (um\ :sup:`2`)
     - 1,080,000
     - 1,769,967
     - 1,349,429
     - 1,346,521
   * - SRAM (um\ :sup:`2`)
     - 537,620
     - 537,608
     - 438,631
     - 438,631
   * - Edge at 53% (um)
     - 1,760
     - 2,116
     - 1,863
     - 
   * - Edge set (um)
     - 1,760
     - 2,120
     - 1,870
     - 1,870
   * - Utilization, core less keep-out
     - 53%
     - 
     - 
     - 52.78%

At six channels (1,148,451 x 1.175 + 438,631) um\ :sup:`2` over
0.53 x 35/36 is 3.470 mm\ :sup:`2`, an edge of 1,863 um, which is rounded up
to 1,870 um. The locked limits hold the core at 1,870 um square and the die at
2,630 um square. Every place below follows from the edge, the 84 um central
channel and the macro sizes, so the flow scripts give it in terms of *E*, and
this section gives both.

The final core, run core-r, is mapped with the speed script of synthesis,
which gave 0.7% more cell area at global route than the area script on run
core-n. Its standard cells take 1,346,521 um\ :sup:`2`, 0.22% under the
estimate, and cells and SRAM take 1,785,151 um\ :sup:`2` of the
3,382,008 um\ :sup:`2` of the core less the keep-out, a utilization of
52.78%. Area recovery in ECO round two sizes cells with slack down before
the setup repair.

Tie-cell sharing is the last step of the core flow. The tie repair at the
floorplan gives every constant pin a tie cell of its own. After ECO round
four, each tie cell takes over the loads of its neighbours within 40 um, up to
six loads, and the emptied tie cells are removed. No cell moves and only
the tie nets are routed again. On run core-q's round-four core, which carries
the frequency loop's stage-3 register, utilization was 53.02%. The step left
293 of the 1,386 tie cells and brought utilization to 52.78%. Hold buffers
take 0.85% of the cell area (704 cells) over both modes, against the limit of
8%.

9.2 Regions
-----------

The SRAM strips obstruct Metal1 to Metal4 over their whole area, so no signal
crosses a strip. The history SRAMs therefore stand in rows on the north and
south core edges, where they block nothing, in pairs against a macro-free
central channel (DR-8). The south row holds the pairs of slices 0 and 1 and
the north row the pair of slice 2, west of the channel. No SRAM stands below
the keep-out. The product SRAMs form one island with the product unit between
them, east of the channel.

The regions are listed below. Coordinates are in um from the core's
south-west corner, with *W* = (*E* - 84)/2 and *C* = (*E* + 84)/2 the west and
east edges of the central channel (893 and 977 at *E* = 1,870).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Region
     - Place
     - Contents
   * - South row
     - y 0 to 118.78, MX (pins up); x *W* - 843.28 to *W* and *C* to
       *C* + 843.28
     - History SRAMs of slice 0 (west pair) and slice 1 (east pair)
   * - North row
     - y *E* - 118.78 to *E*, R0 (pins down); x *W* - 843.28 to *W*
     - History SRAMs of slice 2
   * - North edge east of the channel
     - x *C* to the keep-out
     - No SRAM; pins of SPI, ``RST_N``, ``IRQ`` and ``TPULSE``
   * - Central channel
     - x *W* to *C* in both rows (84 um)
     - South test pins, ``CLK`` pin, north-south routing
   * - Keep-out
     - x and y from *E* - *E*/6 to *E*
     - No cells and no signal routing; the TopMetal grid continues. The
       placement blockage reaches 10 um further west and south.
   * - Slices
     - Between the rows
     - Slice 0 south-west, 1 south-east, 2 north-west, each against its
       SRAMs
   * - Product island
     - x *C* + 48 to *C* + 644.48; y (*E* - 350)/2 to (*E* + 350)/2
     - Bank 0 (R0, pins down) over the product unit over bank 1 (MX, pins
       up)
   * - Common logic
     - West middle, centre and north-east quadrant
     - FIFO and slot frame; clock root; the rest of group 3 around the island
       and below the host pins

The macro places at *E* = 1,870 um are listed below. Every place is snapped
down to the kit's 5 nm grid.

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - Macro
     - x (um)
     - y (um)
     - Orientation
   * - History SRAM, channel 0
     - 49.72 to 466.36
     - 0 to 118.78
     - MX
   * - History SRAM, channel 1
     - 476.36 to 893.00
     - 0 to 118.78
     - MX
   * - History SRAM, channel 2
     - 977.00 to 1,393.64
     - 0 to 118.78
     - MX
   * - History SRAM, channel 3
     - 1,403.64 to 1,820.28
     - 0 to 118.78
     - MX
   * - History SRAM, channel 4
     - 49.72 to 466.36
     - 1,751.22 to 1,870.00
     - R0
   * - History SRAM, channel 5
     - 476.36 to 893.00
     - 1,751.22 to 1,870.00
     - R0
   * - Product bank 0
     - 1,025.00 to 1,621.48
     - 991.22 to 1,110.00
     - R0
   * - Product bank 1
     - 1,025.00 to 1,621.48
     - 760.00 to 878.78
     - MX

The gaps and margins that follow from these places are listed below.

.. list-table::
   :header-rows: 1
   :widths: 42 18 40

   * - Gap
     - Size (um)
     - Origin
   * - Between the two SRAMs of a history pair
     - 10.00
     - One macro halo
   * - History pair to the west or east core edge
     - 49.72
     - (*E* - 84)/2 - 2 x 416.64 - 10
   * - Central channel
     - 84.00
     - Plan
   * - Channel to the product banks
     - 48.00
     - Plan
   * - Between the product banks, for the product unit
     - 112.44
     - 350 - 2 x 118.78
   * - History rows to the product island
     - 641.22
     - (*E* - 350)/2 - 118.78
   * - Keep-out side
     - 311.665
     - *E*/6, snapped to the grid

The two SRAMs of a history pair stand 10 um apart, one macro halo. Their
Metal1 to Metal4 reach the outline, and two abutted SRAMs break the Metal1
space rule (M1.b, 0.18 um) where they meet (DR-19). The halo lies above the
largest Metal1 to Metal4 space rule (Mn.f, 0.60 um for lines over 10 um wide),
and no row is cut into the slot. Every two macros keep at least this distance,
which the floorplan check in CI holds for all 28 macro pairs.

The sample bus runs from the FIFO at the west middle to the input register at
the entry of each slice, and that wire has the whole of cycle 1 (section 3).
The rows start one placement row (3.78 um) inside the north and south edges,
so that the pins in the central channel leave room for the rail vias.

9.3 Pins
--------

Each pin faces its pad. The pins are placed on fixed pitches, in the order of
their pads along the side, as below. East and west pins are on Metal3, north
and south pins on Metal4, away from the SRAM pins on Metal2.

.. list-table::
   :header-rows: 1
   :widths: 14 46 12 28

   * - Side
     - Pins, in pad order
     - Pitch (um)
     - Place at *E* = 1,870 um
   * - West
     - ``SAMP_I[0]`` to ``SAMP_I[3]``, ``SAMP_CLK``, ``SAMP_Q[0]`` to
       ``SAMP_Q[3]``
     - 20
     - y 855 to 1,015, centred on the FIFO
   * - North, channel
     - ``CLK``
     - 
     - x 935
   * - North, window
     - ``RST_N``, ``SPI_SCK``, ``SPI_CS_N``, ``SPI_MOSI``, ``SPI_MISO``,
       ``IRQ``, ``TPULSE``
     - 15
     - x 1,430.99 to 1,520.99, centred between *C* + 416.64 and the keep-out
   * - South, channel
     - ``SCAN_IN`` and ``SCAN_OUT`` of chains 0 to 2, ``TEST_CLK``,
       ``SCAN_EN``, ``SCAN_IN`` and ``SCAN_OUT`` of chains 3 to 5
     - 5
     - x 902.5 to 967.5
   * - East
     - ``TEST_MODE``, ``SCAN_IN`` and ``SCAN_OUT`` of chains 6 to 11
     - 10
     - y 875 to 995

9.4 Die and pads
----------------

The die is the core plus, on each side, a 60 um ring channel, 180 um pad
cells, 70 um bond pads and a 70 um seal-ring offset, so its edge is
*E* + 760 um (2,630 um). The core block sits 380 um inside each die edge. The
die has 66 pads, placed per side as below.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 34 34

   * - Side
     - Pads
     - Signal
     - Core supply
     - I/O supply
   * - West
     - 15
     - 9
     - VSS, VDD, VSS
     - IOVDD, IOVSS, IOVDD
   * - North
     - 13
     - 8
     - VDD, VSS, VDD
     - IOVSS, IOVDD
   * - South
     - 19
     - 14
     - VDD, VSS, VDD
     - IOVSS, IOVDD
   * - East
     - 19
     - 13
     - VSS, VDD, VSS
     - IOVSS, IOVDD, IOVSS
   * - Total
     - 66
     - 44
     - 6 VDD, 6 VSS
     - 10

The pad order is given below. Positions are counted from the south-west
corner, south to north on the west and east sides and west to east on the
north and south sides. A pad instance is named
``u_pad_<side><position>_<signal>`` (``u_pad_n07_clk``). The 29 inputs use
``sg13g2_IOPadIn`` and the 15 outputs ``sg13g2_IOPadOut30mA``.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Side
     - Pads by position
   * - West
     - 1 VSS, 2 IOVDD, 3 VDD, 4 to 7 ``SAMP_I[0]`` to ``SAMP_I[3]``,
       8 ``SAMP_CLK``, 9 to 12 ``SAMP_Q[0]`` to ``SAMP_Q[3]``, 13 IOVSS,
       14 VSS, 15 IOVDD
   * - North
     - 1 VDD, 2 IOVSS, 3 VSS, 4 IOVDD, 5 VDD, 6 ``RST_N``, 7 ``CLK``,
       8 ``SPI_SCK``, 9 ``SPI_CS_N``, 10 ``SPI_MOSI``, 11 ``SPI_MISO``,
       12 ``IRQ``, 13 ``TPULSE``
   * - South
     - 1 VDD, 2 IOVSS, 3 to 8 ``SCAN_IN`` and ``SCAN_OUT`` of chains 0 to 2
       in turn, 9 ``TEST_CLK``, 10 ``SCAN_EN``, 11 to 16 ``SCAN_IN`` and
       ``SCAN_OUT`` of chains 3 to 5, 17 VSS, 18 IOVDD, 19 VDD
   * - East
     - 1 VSS, 2 IOVSS, 3 VDD, 4 ``TEST_MODE``, 5 to 16 ``SCAN_IN`` and
       ``SCAN_OUT`` of chains 6 to 11 in turn, 17 IOVDD, 18 VSS, 19 IOVSS

The sample group is centred on the FIFO. ``CLK`` sits at the middle of the
north side over the central channel, and the south test pads over the south
central channel. The corner cells stand inside the 140 um of bond pad and
seal-ring offset, so *E* + 120 um (1,990 um) remain between them on each side.
The longest side, 19 pad cells of 80 um, takes 1,520 um of it. The pads of a
side are spread evenly, which leaves room for a filler between every two pads.
The pinout table gives each pad with its cell and place on the built chip.

10. Power
=========

Signals route on Metal1 to Metal5. The core grid has Metal1 follow-pins,
TopMetal1 vertical and TopMetal2 horizontal straps, and Metal5 stripes over
every SRAM that tie its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins to the
grid. The chip has a TopMetal1 and TopMetal2 core ring in the ring channel with
a strap from each core supply pad, and the core's straps end on the ring. The
grid sizes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 16 16 18

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
     - Direction
   * - Metal1
     - Follow-pins
     - 0.44
     - 3.78
     - East-west
   * - TopMetal1
     - Core straps
     - 2.20
     - 75.6
     - North-south
   * - TopMetal2
     - Core straps
     - 5.00
     - 75.6
     - East-west
   * - Metal5
     - Over each SRAM
     - 2.00
     - 12.0
     - Across the SRAM pins
   * - TopMetal1, TopMetal2
     - Chip core ring
     - 20.0
     - 
     - Around the block
   * - TopMetal1, TopMetal2
     - Pad straps
     - 25 at most
     - 
     - Pad to ring

Each pad strap is cut into strips 8 um apart, because TopMetal wider than
30 um needs slits (Slt.c.TM1 and Slt.c.TM2).

The static IR drop limit is 2% per rail at 1.25 times the power of each mode's
peak workload. Static drop scales with current, so the limit is 1.6% at the
measured workload power. The drops of the two levels add, so the 1.6% is split
as below. The two parts meet at the joins of the chip's core ring to the
core's straps.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 50

   * - Level
     - Share
     - At 1.20 V
     - Measured from
   * - ``veneer_core``
     - 1.0%
     - 12.0 mV
     - The ring joins at the strap ends, to the worst cell of the core
   * - ``veneer_chip``
     - 0.6%
     - 7.2 mV
     - The supply pads, to the core block's pins at the ring joins

The ring joins each core strap end on the block edge with a stub of the
strap's own layer (TopMetal2 on the west and east edges, TopMetal1 on the south
and north edges). Ends that lie beside a pad strap get no stub, and one
``VSS`` strap near the south edge is no block pin, which leaves 92 ``VDD``
joins of 98 strap ends and 98 ``VSS`` joins of 100. The core's IR check
is fed at those joins alone. The points are generated by
``scripts/ir/core_feeds.py`` from the chip and core databases into
``signoff/veneer_core.feeds.toml``. Every core strap is a block pin, so a run
without these points would hold each strap at the supply over its whole length
and count the drop from the block edge inward at neither level.

The functional workload is every channel tracking, six at ``NUM_CH`` = 6, with
all four lags and the loop on. The requirements name eight channels because
eight were planned. The shift workload is continuous shift of random patterns.
The testbench's shift run first loads every chain with random data, 900 shifts
a group (3,600 ``TEST_CLK`` edges, above the 893 flops of the longest chain),
and power is counted over a second load of the same length. The first
estimate, 100 mW in ``func`` mode, was made for eight channels. The figures
measured by sign-off at the typical corner are given below. The core's drops
are those of its grid fed at the ring joins.

.. list-table::
   :header-rows: 1
   :widths: 26 14 36 24

   * - Level and mode
     - Power (mW)
     - IR drop, share of 1.20 V
     - Run
   * - ``veneer_core``, ``func``
     - 44.19
     - VSS 0.233%, VDD 0.219%, against 1.0%
     - core-r, ``runs/shift_power_ir.rst``
   * - ``veneer_core``, ``shift``
     - 44.02
     - VSS 0.122%, VDD 0.121%, against 1.0%
     - core-r, ``runs/shift_power_ir.rst``
   * - ``veneer_chip``, ``func``
     - 44.51
     - VDD 0.048%, VSS 0.028%, against 0.6%
     - chip-r
   * - ``veneer_chip``, ``shift``
     - 44.23
     - VDD 0.048%, VSS 0.028%, against 0.6%
     - chip-r, ``runs/shift_power_ir.rst``

The chip's runs count the core block at 44.12 mW in both modes, the functional
power of run core-k, so its figures are estimates that rest on that number
rather than on the core's measured power. At the measured power the two levels
together take 0.267% on ``VDD`` and 0.261% on ``VSS`` in ``func`` and 0.169% on
``VDD`` and 0.150% on ``VSS`` in ``shift``, against 1.6%.

The drop of both levels added, with the current scaled by 1.25 and the chip
counting the core at the core's own power in each mode, is judged against 2%
of 1.20 V (``make ir-reports``). On the databases of runs core-r and chip-r,
with the core fed at the ring joins, it is 0.334% on ``VDD`` and 0.327% on
``VSS`` in ``func`` (16.7% of the limit on the worse rail), and 0.211% on
``VDD`` and 0.187% on ``VSS`` in ``shift`` (10.6%), each a share of 1.20 V.
The core contributes 3.28 mV of the 4.01 mV on ``VDD`` in ``func`` and the chip
0.73 mV.

11. Channel count
=================

``NUM_CH`` is 6. The requirements plan eight channels and accept 6 to 8, and
the count is even because a slice serves two channels. A slice covers
61.38 Msps at any channel count, so the count changes only area, power and the
number of history SRAMs.

The count was set from the first synthesis at eight channels. It gave about
96,000 cells and 13,083 flops, about 1.40 mm\ :sup:`2` of standard cells, three
times the estimate of about 32,000 instances. Six channels, the lowest count
accepted, comes nearest that estimate. It removes slice 3 and its two history
SRAMs, which leaves eight SRAMs: six history SRAMs and two product banks.
Channel numbers 6 and 7 do not exist. Their registers and history windows read
0, and the product bank keeps its 3-bit channel field. The product unit and
the rest of the common logic move to group 3 to keep the scan groups within
7% (section 8).

The flops at six channels are divided among the units as below.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Unit
     - Flops each
     - Count
     - Flops
   * - Correlator slice
     - 2,418
     - 3
     - 7,254
   * - Product unit, with loop and symbols
     - 1,994
     - 1
     - 1,994
   * - History port and SRAM wrapper
     - 67
     - 6
     - 402
   * - Register block
     - 354
     - 1
     - 354
   * - Bank port and bank wrappers
     - 166
     - 1
     - 166
   * - SPI slave
     - 147
     - 1
     - 147
   * - Sample FIFO
     - 81
     - 1
     - 81
   * - Memory BIST
     - 44
     - 1
     - 44
   * - Total with capture, distribution, resets and time pulse
     -
     -
     - about 10,500

12. Planned and measured figures
================================

The figures that the plan estimated are compared below with those measured on
the final core (run core-r, variant ``eco5``) and the chip around it (run
chip-r), the release run of commit 5c9b49c. Timing and skew are measured on
sign-off's extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 26 26 32 16

   * - Figure
     - Plan or estimate
     - Measured
     - Run
   * - Cells
     - about 32,000 instances, at most 64,000
     - 61,900 at synthesis
     - core-r
   * - Core and die edge
     - 1,863 um at 53%, set to 1,870 um; die 2,630 um
     - 1,870 um and 2,630 um
     - core-r, chip-r
   * - Utilization, core less keep-out
     - 53%
     - 52.78%
     - core-r
   * - Clock insertion from every clock pad
     - 3.07 ns derated at a 935 um trunk, at most 3.5 ns
     - 3.253 ns from ``CLK``, 3.332 ns from ``TEST_CLK`` (slow; core-r 3.582
       and 3.875 ns)
     - core-s routed base, chip-r
   * - Skew inside a shift group
     - 0.5 ns aimed, at most 0.6 ns
     - 0.350, 0.526, 0.362 and
       0.384 ns slow (groups 0 to 3), section 2.2
     - core-r
   * - Accumulate and code generator paths
     - 4.44 ns and 5.00 ns without wires, against 5.3 ns
     - Every path meets setup, worst +0.104 ns (``func``, slow)
     - core-r
   * - Hold
     - 0 ns at slow and fast
     - +0.060 ns (``func``, fast), +0.060 ns (``shift``, fast)
     - core-r
   * - Hold buffers
     - Under 8% of the cell area
     - 0.85% (704 cells)
     - core-r
   * - Power, ``func`` and ``shift``
     - 100 mW at eight channels
     - 44.19 mW and 44.02 mW, typical corner
     - core-r, ``runs/shift_power_ir.rst``
   * - IR drop at 1.25 times the power, both levels
     - 2% of 1.20 V
     - 16.7% of the limit (``func``), 10.6%
       (``shift``), core fed at the ring joins
     - core-r, chip-r, ``runs/shift_power_ir.rst``
   * - Sample throughput
     - 61.38 Msps
     - 61.386 Msps in the bench's workload run
     - core-r
   * - Coincident dumps at six channels
     - 469 cycles (section 5)
     - Not measured
     -

13. RTL freeze
==============

The RTL is frozen at commit 2a42d0e. On the final core of run core-r the
netlist matches this RTL register by register (10,556 registers), the bench
passes 18 of 18 items at the core and 18 of 18 items at the chip, the benches
cover 98.7% of the lines and 98.8% of the branches, and the two mutant draws
catch 90% and 95%, above their bars. A later change to the RTL needs a
reason from a sign-off report, a design review finding or a failing test, and
its commit names that reason.
