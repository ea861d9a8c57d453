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

The units and the clock that each one uses are listed below. Slice *s* serves
channels 2\ *s* and 2\ *s*\ +1.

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
       broadcasts the sample to every slice
   * - Correlator slice (``vd_slice``)
     - group *s*
     - NCOs, code generators, replica, eight taps and the dump of two channels
   * - History ports (``vd_hist_port``)
     - group of the slice
     - Arbitration of one 256x32 SRAM per channel
   * - Product unit (``vd_product_unit``)
     - group 1
     - Products, bank accumulation, symbol decisions
   * - Frequency loop
     - group 2
     - Loop filter per channel; owns the carrier frequency word
   * - Bank port (``vd_bank_port``)
     - group 1
     - Active bank to the product unit, frozen bank to the host
   * - Memory BIST
     - group 2
     - March C- over the ten SRAMs through their BIST ports
   * - SPI slave
     - ``spi_clk``, group 3
     - Frame decode, request and answer handshake
   * - Register block, IRQ and TPULSE
     - group 3
     - Registers, configuration bus to the slices, interrupt and time pulse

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
     - All logic, the ten SRAMs, clock muxes and gates, reset synchronizers
       and the process-monitor keep-out. Hardened as a block.
   * - ``veneer_chip``
     - 66 pad cells, corner cells, I/O fill, bond pads, the core ring and its
       straps, the ``veneer_core`` block, seal ring and fill.

The channel count is the parameter ``NUM_CH`` of ``veneer_core`` (default 8).
``NUM_SLICE`` is ``NUM_CH``/2, so ``NUM_CH`` is even. Section 11 gives how it is
chosen.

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
``RST_N`` is an asynchronous input. Every crossing between clocks and every
path from ``RST_N`` is bounded by the specification's maximum delay of
7.30 ns.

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
     - Toggle through a two-flop synchronizer
   * - SPI request and commit
     - ``spi_clk`` to ``core_clk``
     - Toggles through two-flop synchronizers; command, address and data held
       stable around the toggle
   * - SPI answer
     - ``core_clk`` to ``spi_clk``
     - Toggle through a two-flop synchronizer; read data held stable
   * - ``RST_N`` and the sample path soft reset
     - pad or ``core_clk`` to each domain
     - Reset synchronizer: asynchronous assertion, release through two flops

2.1 Clock structure
-------------------

``CLK`` enters at the middle of the north edge and runs straight down the
macro-free central channel to the clock root at the core centre. The root is a
clock mux that selects ``TEST_CLK`` when ``TEST_MODE`` and ``SCAN_EN`` are both
high, and ``CLK`` otherwise. Four group clock gates follow the root, each
driving its own tree (``clk_group[3:0]``). Leaf clock gates
(``sg13g2_slgcp_1``, test enable on ``SCAN_EN``) switch off disabled channels,
idle accumulators, the product unit and BIST. The sample domain and the SPI
domain each have a clock mux that selects, in shift, the shift clock of group 0
and of group 3 respectively. Every mux, gate and synchronizer is a wrapper
module around one kit cell.

In ``func`` all four group gates pass every edge and the four group trees are
balanced to each other.

2.2 Shift clocking
------------------

In shift a 2-bit phase counter on the root clock enables one group gate per
``TEST_CLK`` edge. Rising edge *n*, counted from 0 at the first edge after
``SCAN_EN`` rises, clocks group *n* mod 4 only. Each group therefore shifts at
25 MHz and the four groups shift 10 ns apart in the order 0, 1, 2, 3.

The phase counter is in no scan chain, and it is cleared asynchronously while
``SCAN_EN`` is low, so the first ``TEST_CLK`` rising edge after ``SCAN_EN``
rises always clocks group 0 (DR-14). Timing in ``shift`` is analysed for this
order alone. Skew inside each group is at most 0.6 ns in shift.

2.3 Insertion delay
-------------------

The insertion delay from the ``CLK`` pad to the leaf registers is budgeted at
the slow corner as below. The group tree has three levels because about
2,500 flops a group at fanout 8 need 1, 8, 64 and 320 drivers.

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
   * - Trunk, 880 um down the central channel
     - 0.45
     -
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
     - 2.90
     - 3.05 with the 5% late derate, against 3.5

3. Sample path
==============

Samples are captured at the west pads on ``samp_clk`` and written to the
8-entry FIFO. The core runs a fixed two-cycle slot frame from a one-bit frame
counter. The FIFO is read only in the first cycle of a frame and only when it
is not empty, and the read sample is broadcast with a valid bit to every
slice. Slice *s* accumulates channel 2\ *s* in the first cycle of the frame
(slot A) and channel 2\ *s*\ +1 in the second (slot B). A sample that
arrives one cycle late waits for the next frame, so a sample can never reach
the other channel's state (DR-2).

The FIFO drains 1/(2 x 7.30 ns) = 68.49 Msps against 61.38 Msps, a margin of
11.6%. Its occupancy stays below three entries in normal operation, and an
overflow drops the sample and sets ``FIFO_OVF``.

The pipeline from the FIFO output to the tap accumulators is fixed in the
table below. No more than five cycles pass from the FIFO output to any
accumulator, counted for slot B.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Cycle
     - Stage
     - Place
   * - 0
     - FIFO read register
     - West edge, core middle
   * - 1
     - Slice input register
     - Entry of each slice, up to 1.5 mm from the FIFO
   * - 2
     - Rotation bank (16 rotations of the sample) and slot A tap phase
       indices
     - Slice centre
   * - 3
     - Tap accumulate, slot A; slot B phase indices
     - Slice
   * - 4
     - Tap accumulate, slot B (the bank holds the sample a second cycle)
     - Slice
   * - 5
     - Spare, for a second distribution register if placement needs it
     -

Each tap's accumulate is one cycle by construction: a 16:1 select from the
rotation bank, a 16-bit saturating add and the two-channel state select. It is
budgeted at 5.3 ns of the 7.30 ns period at the slow corner, with scan flops,
OCV and uncertainty included.

4. Arithmetic
=============

This section fixes the arithmetic. The reference model and the RTL agree with
it bit for bit. Two's complement is used throughout, and ``>>>`` is an
arithmetic shift right (floor).

4.1 Samples and epochs
----------------------

A sample is a pair (*I*, *Q*) of 4-bit two's complement values (-8 to 7). A
channel sees every sample that the FIFO delivers from its enable on. At enable
the code and carrier NCO phases, the chip counter and the epoch number are 0,
the code generators hold their start values, every tap delay line entry holds
replica index 0, the accumulators are 0 and the history count is 0.

Each sample of an enabled channel is processed in this order:

1. At the first sample of an epoch, the carrier step is latched from the
   channel's carrier frequency word (section 4.5), and a pending code steer is
   added to the code step for this sample only.
2. The subcarrier segment and the code bits are taken from the code NCO state
   before this sample's update, and the replica index *r* is formed
   (section 4.3).
3. *r* enters the tap delay line. Tap *k* (0 to 7) uses the index that
   entered *k* x ``SPACING`` samples earlier; tap 0 uses this sample's index.
4. The carrier index is ``carrier_phase[31:28]`` before this sample's
   update. Tap *k* accumulates rotation (carrier index + 2\ *r*\ :sub:`k`) mod
   16 of the sample (sections 4.4 and 4.6).
5. The carrier phase advances by the latched step and the code phase by the
   code step. A carry out of the 32-bit code phase advances the chip counter
   and all four code generators. When the chip counter reaches
   ``EPOCH_CHIPS`` it returns to 0, the generators reload their start values,
   and this sample closes the epoch: the taps are dumped and the accumulators
   restart from 0 with the next sample.

The nominal code step is 715,827,883, which gives one chip every 6 samples
(10.23 Mcps at 61.38 Msps). A code steer is a signed 32-bit value added to the
code step, clamped to 0 to 2\ :sup:`32`-1, for the first sample of the first
epoch that begins after it was written; it then reads back 0. At the nominal
``EPOCH_CHIPS`` of 10,230 an epoch is 61,380 samples, 1 ms or 136,986 core
cycles.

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
with register bit 13 as the first output. As a check, register 1 at all ones
and register 2 at 30305 (octal) give an E5a-I code whose first 32 chips are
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
     - Reserved
     - Not specified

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

The results lie in -32 to +32, so the rotation bank holds each of the 16
rotations as 7-bit I and Q. The sample (-8, -8) gives +32 at *p* = 6 (Q) and
*p* = 10 (I), which 6 bits cannot hold (DR-18).

4.5 Carrier NCO and the carrier word
------------------------------------

The carrier NCO is a 32-bit phase whose step is the channel's carrier
frequency word, a signed 32-bit value. The slice latches the word at the first
sample of every epoch and at channel enable, and uses it for every step of that
epoch.

The frequency loop owns the word and its integrator. Epochs are numbered from
0 after enable, and dump *k* closes epoch *k*. The loop update for dump *k*
ends after the first sample of epoch *k*\ +1 and before the first sample of
epoch *k*\ +2, as long as ``EPOCH_CHIPS`` is at least its minimum (section 5).
Epoch *k*\ +2 therefore runs on the word after the loop has processed dumps 0
to *k*, and epochs 0 and 1 run on the word present at enable. When the sample
stream pauses, every pending update completes, so an epoch that starts after a
pause uses the updates of every dump made before it.

A host write of ``CARR_FREQ`` is a load request. The loop applies it between
its own updates of that channel and sets both the word and the integrator to
the written value, so a host write is never lost (DR-5). Release of the
datapath soft reset loads each integrator from its word.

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

Each channel keeps a history count of 6 bits, incremented at each dump and
saturating at 32. The count includes the current dump. A product at lag *d*,
and every symbol and loop update that uses it, is valid only when the count is
greater than *d*, so nothing reads history that was not written in the current
run (DR-4). Lags are 0 to 31, and lag 31 becomes valid at the 32nd dump
(DR-16). Lag 0 multiplies each dump by itself and is valid at every dump.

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
{channel[2:0], tap[2:0], lag slot[1:0]} of the active bank.

A channel's first pass after a bank swap, a datapath reset or its enable writes
every {tap, lag slot} entry of that channel in the active bank: *y* where the
product is valid, and 0 where it is skipped. Later passes leave skipped entries
as they are (DR-12).

The host swaps banks by command. A swap takes effect between passes, and the
host reads the frozen bank, which is the one not active.

4.9 Symbols
-----------

Each channel decides data symbols from the real part of *y* for the prompt tap
at lag slot ``SYM_SLOT``. A symbol spans ``SYM_LEN`` dumps (1 to 32; the field
value 0 means 32). The symbol lag is set to the secondary-code period of the
tracked data component (4 epochs on E5b-I, 20 on E5a-I), so the secondary code
cancels and the decision is the differential data bit.

At enable and at datapath reset the channel loads a wait count with
``SYM_OFFSET``. Each dump with a non-zero wait count decrements it and belongs
to no symbol. The following dumps are grouped into symbols of ``SYM_LEN``
dumps, so the first symbol starts at dump ``SYM_OFFSET``\ +1, counting the
first dump after enable or reset as dump 1. The real parts are summed over the symbol. The sum is
exact, because its magnitude stays below 32 x 2\ :sup:`23`. At the symbol's
last dump the bit 1 is decided when the sum is negative and 0 otherwise, and
it is shifted into bit 0 of the 32-bit symbol register. A symbol in which any
dump had its ``SYM_SLOT`` product skipped is dropped and not shifted in
(DR-13).

The symbol register counts the bits shifted in since it was last read. The
count reaching 32 sets ``SYM_FULL``, and a bit shifted in while ``SYM_FULL``
is set sets the sticky ``SYM_OVF``. A read of ``SYMBOLS`` clears the count and
``SYM_FULL`` as the interface document states.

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
bit clear the word and integrator hold.

5. Product unit schedule
========================

The product unit serves dumps in arrival order from a queue of channel numbers.
Channels that dump in the same cycle are queued in channel order. One pass
covers 8 taps and 4 lags. Each product needs one past word from the history
SRAM and a read and a write of its bank entry, so a pass takes the cycles
below.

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
   * - Pipeline fill (SRAM read, two multiplier stages, scaling)
     - about 6
     - To be confirmed from the RTL
   * - Pass
     - about 70
     -

The four 16x16 multipliers form one complex product per cycle. Eight coincident
dumps take about 560 cycles, plus the 8 cycles of the dump writes before the
first pass starts, against 136,986 cycles in a nominal epoch, so the unit is
busy for 0.41% of the epoch. Each history port carries 48 accesses a channel per
epoch: 8 dump writes and 40 product reads.

``EPOCH_CHIPS`` has a minimum of 64, because these needs hold only when every
pass started by one set of dumps ends within one epoch of the slowest channel:

* The carrier word rule of section 4.5 needs the loop update for dump *k*
  before the first sample of epoch *k*\ +2.
* A lag-31 product of dump *k* reads the slot that dump *k*\ +1 writes, so
  the pass must end before the channel's next dump.
* A queue of ``NUM_CH`` entries is enough only if no channel dumps twice
  before its pass.

An epoch of 64 chips is 384 samples, or 857 core cycles, against about 568
cycles for eight coincident dumps and their writes, a margin of 34%. The
smallest epoch that still meets the three needs is 43 chips; the margin covers
the pass length, which is not yet confirmed. With a code step above nominal the
epoch shortens, so the real minimum is 384 samples an epoch. Tests use 64
chips or more.

If a channel dumps while its previous dump is still waiting in the queue, the
channel keeps its place, its pass uses the newest dump and ``QUEUE_OVF`` is
set. The products, symbol and loop update of the older dump are lost, and that
channel's symbol alignment is not specified until its next enable.

A host read of a history SRAM has the lowest priority at its port. To bound
its wait, the product unit leaves each history port free in at least one cycle
of every eight, so a host read is granted within 16 cycles of its request
(8 dump writes and 8 product cycles).

6. Memories
===========

The ten SRAMs are the kit's single-port macros with a BIST port, each behind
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
     - ``NUM_CH``
     - 416.64 x 118.78
     - 8 taps x 32 epochs, 16-bit I and Q
   * - Product banks 0 and 1 (``vd_sram_256x48``)
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 2
     - 596.48 x 118.78
     - 8 channels x 8 taps x 4 lags, 24-bit I and Q

The macro area is 537,608 um\ :sup:`2` (0.538 mm\ :sup:`2`) at 8 channels.
Every pin of a macro sits on one long edge. ``A_DLY`` is tied to 1 and read
data is registered in the wrapper with no logic before the first flop, because
the macro's clock-to-output is 5.4 ns at the slow corner, which leaves about
1.5 ns of the period. Read data is available two cycles after a granted
request. In shift the wrapper holds ``A_MEN`` and ``A_BIST_EN`` low.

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

6.1 Memory BIST
---------------

BIST is a March C- controller in RTL that drives one common, pipelined bus to
the BIST ports of all ten SRAMs with ``A_BIST_EN`` high. The six elements are
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0) and up(r0), with
all-zero and all-one words as backgrounds, which is 10 x 256 = 2,560 access
cycles. Every wrapper compares its own read data and keeps a sticky fail bit,
and the host reads ten pass/fail bits.

A host write of ``BIST.START`` runs these steps:

1. ``BUSY`` is set and ``DONE`` cleared. The controller waits until the dump
   writes and the product unit have been idle for 16 cycles.
2. The datapath soft reset is asserted and held to the end of the run. It
   clears every history count, symbol and loop integrator, so the history and
   both product banks are discarded (DR-15).
3. Each wrapper holds ``A_MEN`` and ``A_BIST_MEN`` low from one cycle before
   to one cycle after each change of ``A_BIST_EN``, because the kit's
   datasheet allows no access in those cycles (DR-6).
4. The March elements run, then ``A_BIST_EN`` falls with the same guard.
5. The fail bits are latched, ``DONE`` and ``STATUS.BIST_DONE`` are set,
   ``BUSY`` clears, and the datapath soft reset follows ``CTRL.DP_RESET``
   again.

After the idle wait, a run takes about 2,620 core cycles (19.1 us), of which
the guard, bus and compare cycles are to be confirmed from the RTL. SRAM
contents after a run are not specified. The reset history counts and the first
pass of section 4.8 make sure that none of them is used. A ``START`` while
``BUSY`` is ignored.

7. Resets
=========

7.1 Reset sources
-----------------

Five resets act on the design. Each one is asserted asynchronously in every
flop that it clears and released in each clock domain through a two-flop
synchronizer, except where the table says otherwise.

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
       TPULSE counter, active bank select
     - Register block and global registers, ``CARR_FREQ`` words, sample path,
       SPI, SRAM contents
   * - Sample path soft reset
     - ``CTRL.SAMP_RESET``
     - Both FIFO sides: pointers, both pointer synchronizers, capture valid,
       FIFO read register valid, slot frame, overflow toggle
     - Everything else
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
reloaded from it at the release (DR-5).

``RST_N`` releases the ``core_clk`` and ``samp_clk`` domains two to three
edges of their own clock after it rises. The SPI domain is released at once,
because ``SPI_SCK`` is idle low between frames. The datapath soft reset is
released two to three core cycles after its source clears. The sample path soft
reset releases the read side in the same way and the write side two to three
``SAMP_CLK`` edges after its source clears, while the write pointer still
reads zero, so the FIFO stays empty through the release.

7.2 A reset of one domain alone
-------------------------------

A reset of one clock domain never leaves a crossing half-reset. The outcome of
each partial reset is as follows.

* Datapath soft reset alone (``core_clk``): the sample path keeps running, the
  FIFO is still read every frame and the slices drop the samples, so the FIFO
  does not fill. The SPI slave and register block keep working, and accesses
  to datapath addresses read 0 and write nothing.
* Sample path soft reset: both sides of the FIFO are reset together, so the
  pointers cannot disagree. Samples already past the FIFO read register (at
  most two) still reach the accumulators. Samples are dropped until the write
  side is released, which needs ``SAMP_CLK`` to run.
* Frame reset (SPI domain): only frame state is cleared. A request whose toggle
  has flipped completes in the core whatever ``SPI_CS_N`` does afterwards, and
  no second request is made.
* The ``samp_clk`` domain is reset only by ``RST_N`` and the sample path soft
  reset, and each of them resets the read side too. With ``SAMP_CLK``
  stopped, the write side keeps its state until the clock runs again.

A channel that is enabled or re-enabled starts as described in section 4.1.
The first dump of a new run is not sample-exact relative to the SPI write that
enabled it.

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
     - Frames are ignored and ``SPI_MISO`` is low. A frame that is in progress
       when ``RST_N`` falls is ignored until ``SPI_CS_N`` rises.
   * - SPI
     - Datapath soft reset or BIST run
     - Global registers work. Per-channel registers and the history and bank
       windows read 0 and ignore writes, from the request in which the reset
       is seen until three core cycles after its release.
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
     - Assertion is asynchronous through the core reset synchronizer. The
       length is set by the deepest datapath pipeline whose valid bits are
       cleared by flushing rather than by the reset: the product pipeline,
       about 8 cycles
     - 8 ``CLK`` (to be confirmed)
     - 58.4 ns (to be confirmed)
   * - Sample path soft reset
     - Asynchronous clear of both sides; the write side is stretched to two
       ``SAMP_CLK`` edges by its own synchronizer
     - 1 ``CLK`` at the source
     - 7.3 ns
   * - Frame reset
     - Asynchronous clear of about 100 SPI flops through a small tree, with
       margin to one ``SPI_SCK`` period
     - 1 ``SPI_SCK``
     - 50 ns
   * - BIST hold
     - Length of the run
     - about 2,620 ``CLK``
     - 19.1 us

Pipelines whose valid bits are cleared by flushing keep their leaf clock gates
open while the datapath soft reset is held. Registers without a reset never
decide a control output before they have been written with valid data, so no
control output is unknown after reset in a four-state simulation.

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
uses. Group *g* holds slice *g* and a share of the common logic: group 0 the
sample domain, FIFO read side, slot frame and distribution; group 1 the product
unit; group 2 the frequency loop and BIST; group 3 the SPI domain, register
block, IRQ and TPULSE. Group sizes are within 10%, and chain lengths within a
group differ by at most one flop. At about 10,000 flops a chain holds about
834 flops, so one load takes 834 x 40 ns = 33.4 us.

Chains are stitched by placement. They stay inside their group, start and end
near their pads, follow the leaf clock nets, and never end on the first stage of
a synchronizer. The scan ports stand in the RTL with ``SCAN_OUT`` tied low and
``SCAN_IN`` unread.

Test mode is ``TEST_MODE`` high. In test mode every reset source (both reset
synchronizers, the datapath and sample path soft resets, the BIST hold and the
frame reset) is bypassed to the ``RST_N`` pad, and ``RST_N`` is held high in
shift, so no chain position is held in reset while it shifts (DR-7). In shift
(``SCAN_EN`` high) the root clock is ``TEST_CLK`` and the groups are clocked as
section 2.2 states. Leaf gates pass every edge because their test enable is
``SCAN_EN``. The SRAM wrappers hold ``A_MEN`` and ``A_BIST_EN`` low. In capture
(``SCAN_EN`` low) the root clock is ``CLK``, all four groups pass every edge,
and the sample and SPI domains take ``SAMP_CLK`` and ``SPI_SCK``. ``CLK`` and
``TEST_CLK`` are held low while ``SCAN_EN`` changes, to avoid a glitch at the
root mux.

9. Floorplan
============

9.1 Core size
-------------

The core is square, with a square keep-out of a sixth of the core edge in its
north-east corner for the process monitor. Utilization is 53% of the core area
less the keep-out. The cell area is estimated as follows.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Item
     - Area (mm\ :sup:`2`)
     - Basis
   * - 10,000 scan flops (``sg13g2_sdfrbpq_1``, 63.5 um\ :sup:`2`)
     - 0.635
     -
   * - 22,000 gates at about 13 um\ :sup:`2`
     - 0.286
     -
   * - Clock tree, hold buffers and repair
     - 0.16
     - About 17%
   * - Cells
     - 1.08
     - Pending the first synthesis
   * - SRAM
     - 0.538
     - Section 6

A core of edge *E* offers 0.53 x (35/36) x *E*\ :sup:`2` for cells and SRAM,
because the keep-out takes (*E*/6)\ :sup:`2`. With 1.08 mm\ :sup:`2` of cells
this gives *E* = 1,772 um. The first floorplan is drawn at 1,760 um, where
53% holds for up to 1.058 mm\ :sup:`2` of cells. The 2% difference lies inside
the accuracy of the estimate, and the edge is set again from the first
synthesis. At 1,760 um the core is 3.098 mm\ :sup:`2`, the keep-out is
293 um on a side (0.086 mm\ :sup:`2`), and the area less the keep-out is
3.012 mm\ :sup:`2`.

Hold buffers are kept under 8% of the cell area over both modes, about
0.086 mm\ :sup:`2` or 5,300 ``sg13g2_dlygate4sd3_1``.

9.2 Regions
-----------

The SRAM strips obstruct Metal1 to Metal4 over their whole area, so no signal
crosses a strip. The history SRAMs therefore stand in rows on the north and
south core edges, where they block nothing, and each row is split in two pairs
by a macro-free central channel (DR-8). The product SRAMs form one island with
the product unit between them. Coordinates are in um from the core's
south-west corner at 1,760 um.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Region
     - Place
     - Contents
   * - South row
     - y 0 to 119, MX (pins up), x 0 to 838 and 922 to 1760
     - History SRAMs of slice 0 (west pair) and slice 1 (east pair)
   * - North row
     - y 1641 to 1760, R0 (pins down), x 0 to 838 and 922 to 1339
     - History SRAMs of slice 2 (pair) and one of slice 3
   * - East SRAM
     - x 1343 to 1760, y 1300 to 1419, R0
     - Second history SRAM of slice 3, below the keep-out
   * - Central channels
     - x 838 to 922 in both rows (84 um)
     - South test pins, ``CLK`` trunk, north-south routing
   * - North window
     - x 1339 to 1467, y 1641 to 1760
     - Pins of SPI, ``RST_N``, ``IRQ`` and ``TPULSE``
   * - Keep-out
     - x 1467 to 1760, y 1467 to 1760
     - No cells and no signal routing; the TopMetal grid continues
   * - Slices
     - Quadrants between the rows
     - Slice 0 south-west, 1 south-east, 2 north-west, 3 north-east, each
       against its SRAMs
   * - Product island
     - Near the centre, clear of the x 880 line, about 600 x 350 um
     - Bank 0 (R0, pins down) over the product unit over bank 1 (MX, pins up)
   * - Common logic
     - West middle, centre and north window
     - FIFO; clock root and BIST; register block and SPI

The product unit sits between the two history rows, about 760 um from each. The
island leaves 1,160 um of free width for vertical routing. The sample bus runs
from the FIFO at the west middle to every slice entry within 1.5 mm.

9.3 Die and pads
----------------

The die is 2,520 um square: the core plus, on each side, a 60 um ring channel,
180 um pad cells, 70 um bond pads and a 70 um seal-ring offset. It has 66 pads,
placed per side as below.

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

The sample group is centred on the FIFO. ``CLK`` sits at the middle of the
north side over the central channel, the other north signals over the north
window, and the south test pads over the south central channel. The longest
side, 19 pad cells of 80 um, takes 1,520 um of the 2,160 um between the
180 um corner cells.

10. Power
=========

Signals route on Metal1 to Metal5. The core grid has Metal1 follow-pins,
TopMetal1 vertical and TopMetal2 horizontal straps, and Metal5 stripes over
every SRAM that tie its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins to the
grid. The chip has a TopMetal1 and TopMetal2 core ring in the ring channel with
a strap from each core supply pad, and the core's straps end on the ring.

The static IR drop limit is 2% per rail at 1.25 times the power of each mode's
peak workload. Static drop scales with current, so the limit is 1.6% at the
measured workload power. The drops of the two levels add, so the 1.6% is split
as below.

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 35

   * - Level
     - Share
     - At 1.20 V
     - Measured from
   * - ``veneer_core``
     - 1.0%
     - 12.0 mV
     - The core boundary, where the ring feeds it
   * - ``veneer_chip``
     - 0.6%
     - 7.2 mV
     - The supply pads to the core boundary

The functional workload is eight channels tracking, all four lags and the loop
on. The shift workload is continuous shift of random patterns. The first
estimate is 100 mW in ``func`` mode (83 mA at 1.20 V, about 14 mA a core
supply pad). The shift estimate is pending the first power run. The expected
hot spot in shift lies between the SRAM rows.

11. Channel count
=================

``NUM_CH`` is 8 as planned, and 6 is accepted. It is even because a slice
serves two channels. A slice covers 61.38 Msps at any channel count, so the
count changes only area, power and the number of history SRAMs.

The count is set from the first synthesis at 8 channels. If the cell area,
with tree and repair added, fits 53% of the 1,760 um core (1.058 mm\ :sup:`2`)
or a core that still fits the die, ``NUM_CH`` stays 8. Otherwise it is 6, which
removes slice 3, the north-row SRAM of slice 3 and the east SRAM, and group 3
takes a larger share of the common logic to keep the groups within 10%. The
cell count of a slice is pending the first synthesis.

12. Figures to be confirmed
===========================

The figures below rest on estimates and are confirmed by the runs named.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Figure
     - Value used
     - Confirmed by
   * - Cell area at 8 channels, and cells a slice
     - 1.08 mm\ :sup:`2`, pending
     - First synthesis
   * - Core edge
     - 1,760 um
     - First synthesis
   * - Pass length of the product unit
     - about 70 cycles
     - RTL, workload run
   * - Datapath soft reset minimum
     - 8 cycles
     - RTL pipeline depth
   * - BIST run length
     - about 2,620 cycles
     - RTL, BIST run
   * - Power, ``func`` and ``shift``
     - 100 mW, pending
     - Power run on the workloads
