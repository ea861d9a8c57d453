.. ------------------------------------------------------------------
.. interface.rst   Ports, SPI, registers and concurrent requests
.. ------------------------------------------------------------------

======================
Veneer-Demod interface
======================

1. Ports
========

``veneer_core`` and ``veneer_chip`` have the same 44 signal ports. The budgets
below are those of the chip, at its pads. Every output drives a 10 pF board
load. Inputs are timed against their clock at its pad, and ``IRQ`` and
``TPULSE`` against the ``CLK`` pad. The budgets at the core's own pins follow
from these and are given in the integration notes, section 2.

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 30 10 30

   * - Port
     - Dir
     - Bits
     - Timing budget
     - Side
     - Use
   * - ``CLK``
     - in
     - 1
     - 7.30 ns period, the only rated period
     - N
     - Core clock
   * - ``RST_N``
     - in
     - 1
     - Asynchronous, 7.30 ns maximum delay inside in functional mode. In
       test mode it reaches every flop in up to 7.42 ns, and it must rise
       at least 4.78 ns before the next ``CLK`` or ``TEST_CLK`` edge
     - N
     - Chip reset, active low
   * - ``SAMP_CLK``
     - in
     - 1
     - 16.29 ns period
     - W
     - Forwarded sample clock
   * - ``SAMP_I[3:0]``, ``SAMP_Q[3:0]``
     - in
     - 4 + 4
     - Change 1.0 ns to 7.3 ns after a rising ``SAMP_CLK`` edge and are
       sampled at the next rising edge
     - W
     - Samples, two's complement
   * - ``SPI_SCK``
     - in
     - 1
     - 50.0 ns period at least
     - N
     - SPI clock, mode 0
   * - ``SPI_CS_N``, ``SPI_MOSI``
     - in
     - 1 + 1
     - Change 0 ns to 20 ns after a rising ``SPI_SCK`` edge, ``SPI_CS_N``
       while ``SPI_SCK`` is low (section 2.2)
     - N
     - SPI select (active low) and data in
   * - ``SPI_MISO``
     - out
     - 1
     - Changes 0 ns to 25 ns after a rising ``SPI_SCK`` edge
     - N
     - SPI data out
   * - ``IRQ``
     - out
     - 1
     - Settles at most 12 ns after a rising ``CLK`` pad edge
     - N
     - Level interrupt, active high
   * - ``TPULSE``
     - out
     - 1
     - Settles at most 12 ns after a rising ``CLK`` pad edge
     - N
     - Epoch time pulse, active high
   * - ``TEST_CLK``
     - in
     - 1
     - 10.0 ns period in shift
     - S
     - Test clock, 100 MHz
   * - ``SCAN_EN``
     - in
     - 1
     - Static in each mode; changes only while ``CLK``, ``TEST_CLK``,
       ``SAMP_CLK`` and ``SPI_SCK`` are low
     - S
     - High in shift
   * - ``TEST_MODE``
     - in
     - 1
     - Static; changes only while ``SCAN_EN`` is low
     - E
     - High in every test mode, low in use
   * - ``SCAN_IN[11:0]``
     - in
     - 12
     - Change 0 ns to 16 ns after a rising edge of its group's shift clock
       and are sampled at the group's next rising edge
     - S (0 to 5), E (6 to 11)
     - Chain inputs
   * - ``SCAN_OUT[11:0]``
     - out
     - 12
     - Valid from 24 ns after a rising edge of its group's shift clock until
       the group's next rising edge
     - S (0 to 5), E (6 to 11)
     - Chain outputs. In normal use each ``SCAN_OUT`` follows the last flop
       of its chain and toggles with core data.

Chain *c* (``SCAN_IN[c]`` and ``SCAN_OUT[c]``) shifts on the clock of group
*c*/3, and its budget is taken against that group's shift clock. In normal use
``TEST_MODE``, ``SCAN_EN`` and ``TEST_CLK`` are held low. ``SPI_MISO`` is
driven at all times and has no high-impedance state, so it serves one slave per
line.

2. SPI
======

2.1 Frame
---------

The SPI slave uses mode 0: ``SPI_SCK`` idles low, and the slave samples
``SPI_MOSI`` and changes ``SPI_MISO`` on rising edges only. Bits are sent most
significant first. A frame starts when ``SPI_CS_N`` falls. It holds an 8-bit
command, a 16-bit word address and then 32-bit words, and the address
increments after each word (wrapping at 16 bits). The rising edges of a frame
are counted from 1 in the table below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Field
     - Rising edges
     - Content
   * - Command
     - 1 to 8
     - ``8'h02`` write, ``8'h03`` read. Any other command makes the slave
       ignore the frame, with ``SPI_MISO`` low.
   * - Address
     - 9 to 24
     - Word address of the first word
   * - Read: dummy
     - 25 to 32
     - ``SPI_MOSI`` ignored, ``SPI_MISO`` low
   * - Read: word *n*
     - 33 + 32\ *n* to 64 + 32\ *n*
     - The host samples bit 31 down to bit 0 of the word at ADDR + *n*. Each
       bit is launched on the rising edge before the one at which it is
       sampled, so bit 31 of word *n* appears after edge 32 + 32\ *n*.
   * - Write: word *n*
     - 25 + 32\ *n* to 56 + 32\ *n*
     - Bits 31 down to 0 of the word for ADDR + *n*. The write is requested at
       its last edge. A word cut short by ``SPI_CS_N`` is discarded.

A read word is fetched from the core before it is shifted out: word 0 at edge
24 and word *n* (*n* at least 1) at edge 8 + 32\ *n*. It is committed at its
first sampled edge, 33 + 32\ *n*. A fetch has no side effect on the core. The
only side effect of a read (``SYMBOLS``, section 3.3) takes effect at the
commit, so a word that is fetched but never clocked out changes nothing.

The core answers each request within 36 core cycles (262.8 ns) of the edge
that makes it. This keeps the answer of word 0 ahead of edge 30, where the
slave's two-flop synchronizer starts to take it for the load at edge 32, at the
shortest ``SPI_SCK`` period. A read that is not answered by its load edge
shifts out 0. A host read of a history SRAM waits at most 16 cycles at its port
(specification, section 5), which keeps every read inside this bound.

2.2 Timing
----------

The host keeps to the timing below. The slave needs no minimum ``SPI_SCK``
frequency, and the clock may pause in a frame.

.. list-table::
   :header-rows: 1
   :widths: 45 15 15 25

   * - Parameter
     - Min
     - Max
     - Note
   * - ``SPI_SCK`` period
     - 50 ns
     -
     -
   * - ``SPI_SCK`` level while ``SPI_CS_N`` or ``RST_N`` changes
     - Low
     -
     - No synchronizer in the SPI domain
   * - ``SPI_CS_N`` fall to first rising edge
     - 30 ns
     -
     -
   * - ``SPI_MOSI`` change after a rising edge
     - 0 ns
     - 20 ns
     - Sampled at the next rising edge
   * - Last ``SPI_SCK`` fall to ``SPI_CS_N`` rise
     - 0 ns
     -
     - Before any further rising edge
   * - ``SPI_CS_N`` high between frames
     - 50 ns
     -
     - Frame reset
   * - ``RST_N`` rise to first rising edge
     - 50 ns
     -
     -
   * - ``SPI_MISO`` change after a rising edge
     - 0 ns
     - 25 ns
     - 10 pF load

Raising ``SPI_CS_N`` at any time after the last edge of a word, with
``SPI_SCK`` low, neither cuts that word's request nor makes a second one,
because the request toggles and the held command, address and data are cleared
by ``RST_N`` alone and change only on ``SPI_SCK`` edges. ``RST_N`` and
``SPI_CS_N`` reset the SPI domain without a synchronizer, because ``SPI_SCK``
stops between frames and could not clock one. This is why ``SPI_SCK`` is low
whenever either of them changes. The core serves the accesses of a frame one
at a time, in frame order.

3. Registers
============

All registers are 32 bits wide and addressed by word. Bits not listed read 0
and ignore writes, and so do unmapped addresses. Writes to read-only fields are
ignored. The access types are RO (read only), RW (read and write), W1C (write
1 to clear) and WO (write only, reads 0).

The register block serves one access at a time. An SPI request reaches the
register block at the third core edge after the ``SPI_SCK`` edge that makes
it, or the fourth where the first synchronizer flop resolves late, if no
earlier access is in progress. The block decodes the address in the core cycle
in which the request reaches it and acts on the access in the next cycle, the
access cycle. Writes to the global registers take effect there, and reads of
the global registers and of the block's own channel fields (``CARR_FREQ``,
``LOOP_INTEG``) end there. A ``SYMBOLS`` read ends one cycle later and a read
of a slice register (``CODE_STEP`` to ``E5BQ_INIT``, ``CH_STATUS`` and
``CARR_PHASE``) three cycles later. History and bank reads end when their SRAM
port returns the data.

3.1 Global registers
--------------------

The global registers sit in the register block and are reset by ``RST_N``
alone.

.. list-table::
   :header-rows: 1
   :widths: 9 13 9 14 55

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5644_0106
     - [31:8] 0x564401; [7:0] ``NUM_CH``
   * - 0x0001
     - ``CTRL``
     - RW
     - 0x0000_0003
     - [0] ``DP_RESET``, 1 holds the datapath soft reset; [1] ``SAMP_RESET``,
       1 holds the sample path soft reset
   * - 0x0002
     - ``CH_ENABLE``
     - RW
     - 0
     - [5:0] channel enables. A write reaches every slice and the product
       unit at the edge that ends the access cycle.
   * - 0x0003
     - ``STATUS``
     - W1C, RO
     - 0
     - Section 3.2
   * - 0x0004
     - ``IRQ_MASK``
     - RW
     - 0
     - Same bit positions as ``STATUS``
   * - 0x0005
     - ``LAGS``
     - RW
     - 0x1408_0401
     - [4:0] lag of slot 0; [12:8] slot 1; [20:16] slot 2; [28:24] slot 3
       (epochs, 0 to 31)
   * - 0x0006
     - ``PROD_CFG``
     - RW
     - 0x0000_0040
     - [3:0] ``SCALE``; [6:4] ``PROMPT_TAP``
   * - 0x0007
     - ``BANK``
     - RO, WO
     - 0
     - [0] ``ACTIVE`` (RO), the bank that the product unit writes; [1]
       ``SWAP`` (WO), 1 requests a swap
   * - 0x0008
     - ``LOOP_CFG``
     - RW
     - 0
     - [4:0] ``KP``; [12:8] ``KI``; [21:16] loop enable per channel
   * - 0x0009
     - ``EPOCH``
     - RW
     - 0x0000_27F6
     - [13:0] ``EPOCH_CHIPS`` (10,230), 64 at least at six and at eight
       channels (specification, section 5)
   * - 0x000A
     - ``TPULSE``
     - RW
     - 0
     - [2:0] reference channel (6 and 7 give no pulse); [15:8] period in
       epochs (0 means 256); [31:16] width in core cycles (0 means no pulse)
   * - 0x000B
     - ``BIST``
     - WO, RO
     - 0
     - [0] ``START`` (WO); [1] ``BUSY``; [2] ``DONE``; ``FAIL``, one bit a
       SRAM: bit 16 + *c* the history SRAM of channel *c*, bits
       16 + ``NUM_CH`` and 17 + ``NUM_CH`` product banks 0 and 1 (22 and 23 at
       six channels, 24 and 25 at eight)

Field positions are those of six channels. A field of one bit a channel
covers bits 0 to ``NUM_CH``-1 of its position, so the bits of channels 6 and 7
read 0 and ignore writes. ``DONE`` and ``FAIL`` are cleared by ``START``.
``FAIL`` is latched when the run's March test ends, with a bit set for each
SRAM whose compare failed, and ``DONE`` is set 12 cycles later.

``EPOCH`` is written while every channel is disabled. A write while a channel
is enabled is applied at once, and that channel's current epoch then ends when
its chip counter next reaches the new value, which can take up to 16,384
chips.

3.2 STATUS
----------

The fields of ``STATUS`` are listed below. A W1C bit is cleared by writing 1
and kept by writing 0. ``IRQ_MASK`` uses the same positions.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 62

   * - Bits
     - Name
     - Access
     - Set by
   * - [0]
     - ``FIFO_OVF``
     - W1C
     - A sample arriving at a full FIFO (the sample is dropped). The FIFO
       fills only when two ``CLK`` periods are longer than one ``SAMP_CLK``
       period, which no rated clock gives.
   * - [1]
     - ``QUEUE_OVF``
     - W1C
     - A dump of a channel whose previous dump is still queued
   * - [2]
     - ``BIST_DONE``
     - W1C
     - The end of a BIST run
   * - [13:8]
     - ``SYM_FULL``
     - RO
     - 32 symbols decided since the channel's last ``SYMBOLS`` read; cleared
       by that read. Enable clears the symbol register, its count and
       ``SYM_FULL``, and keeps ``SYM_OVF``.
   * - [21:16]
     - ``SAT``
     - W1C
     - Any tap accumulator of the channel clamping
   * - [29:24]
     - ``SYM_OVF``
     - W1C
     - A symbol decided while the channel's ``SYM_FULL`` is set

Bit *c* of each per-channel field belongs to channel *c*, and the bits of
channels 6 and 7 (14, 15, 22, 23, 30 and 31) read 0, in ``IRQ_MASK`` too. The
datapath soft reset clears ``SYM_FULL``, ``SAT`` and ``SYM_OVF``, and
``RST_N`` alone clears ``FIFO_OVF``, ``QUEUE_OVF`` and ``BIST_DONE``.

3.3 Channel registers
---------------------

Channel *c* (0 to 5) has its registers at 0x0100 + 0x20\ *c* plus the offset
below. The addresses of channels 6 and 7 read 0 and ignore writes. The
registers are reset by the datapath soft reset, apart from ``CARR_FREQ``,
which ``RST_N`` alone resets.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 14 56

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CARR_FREQ``
     - RW
     - 0
     - Carrier frequency word, signed. A write is a load request to the loop
       and sets the word and the integrator; a read returns the word.
   * - 0x01
     - ``CODE_STEP``
     - RW
     - 0x2AAA_AAAB
     - Code NCO step (715,827,883)
   * - 0x02
     - ``CODE_STEER``
     - RW
     - 0
     - Signed step added once at the first sample of the next epoch; reads 0
       once applied. A write in the cycle that sample is taken, or the cycle
       before, waits for the epoch after.
   * - 0x03
     - ``CH_CFG``
     - RW
     - 0
     - [2:0] ``REPLICA``; [5:4] ``SPACING``-1; [9:8] ``SYM_SLOT``; [16:12]
       ``SYM_LEN`` (0 means 32); [24:20] ``SYM_OFFSET``
   * - 0x04
     - ``E5AI_INIT``
     - RW
     - 0x0000_7FFF
     - [13:0] register 1 start; [27:14] register 2 start
   * - 0x05
     - ``E5AQ_INIT``
     - RW
     - 0x0000_7FFF
     - As ``E5AI_INIT``
   * - 0x06
     - ``E5BI_INIT``
     - RW
     - 0x0000_7FFF
     - As ``E5AI_INIT``
   * - 0x07
     - ``E5BQ_INIT``
     - RW
     - 0x0000_7FFF
     - As ``E5AI_INIT``
   * - 0x08
     - ``SYMBOLS``
     - RO
     - 0
     - Symbol register, newest symbol in bit 0. A committed read clears
       ``SYM_FULL`` and the symbol count.
   * - 0x09
     - ``CH_STATUS``
     - RO
     - 0
     - [5:0] history count; [8] ``SAT``; [9] ``SYM_FULL``; [10] ``SYM_OVF``;
       [15:11] dumps since enable modulo 32 (the slot of the next dump).
       The history count and the dump count restart at enable and hold
       while the channel is disabled.
   * - 0x0A
     - ``LOOP_INTEG``
     - RO
     - 0
     - Loop integrator
   * - 0x0B
     - ``CARR_PHASE``
     - RO
     - 0
     - Carrier NCO phase; held while the channel is disabled

The fetched ``SYMBOLS`` word holds the register as it stood in the fetch cycle.
At the commit, ``SYM_FULL`` is cleared and the symbol count is set to the
number of symbols shifted in between the fetch and the commit, so a symbol
decided in that window is neither lost nor counted twice. A symbol shifted in
during the commit cycle does not set ``SYM_OVF``.

A ``CH_STATUS`` read is not taken in one cycle. The history count and the
symbol flags are sampled two core cycles before ``SAT`` and the dump count.

While the datapath soft reset or a BIST run holds, every channel register and
both memory windows read 0 and ignore writes.

3.4 Memory windows
------------------

The history SRAMs and the frozen product bank are read through the two windows
below. Both are read only.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Window
     - Address
     - Word
   * - History of channel *c*
     - 0x1000 + 0x100\ *c* + {epoch slot[4:0], tap[2:0]}
     - {I[15:0], Q[15:0]}, I in bits 31 to 16
   * - Frozen product bank
     - 0x2000 + 2 x {channel[2:0], tap[2:0], lag slot[1:0]} + *h*
     - *h* = 0: I[23:0]; *h* = 1: Q[23:0]; sign-extended to 32 bits

History addresses of channels 6 and 7 read 0. The bank entries of channels 6
and 7 exist but are never written. An SRAM word that has not been written
since power-up or the last BIST run reads an unspecified value. Each read of
the bank window is a separate SRAM read, so I and Q of one entry come from two
reads.

4. Interrupt and time pulse
===========================

``IRQ`` is the OR of the bits of ``STATUS`` AND ``IRQ_MASK``, registered in
the core clock, so it follows a change of either register one core cycle
later. It is a level, and it falls when every masked bit has been cleared.

``TPULSE`` marks epochs of the reference channel. Its epoch count restarts
while the reference channel is disabled, while the datapath soft reset holds
and at every write of ``TPULSE``. ``TPULSE`` rises after the end of every
*N*-th epoch counted from the channel's enable or from the write (epochs *N*,
2\ *N*, 3\ *N* and on), and stays high for the programmed width in core
cycles. A pulse that starts while ``TPULSE`` is high restarts the width. A
write of ``TPULSE`` during a pulse lets that pulse end at its old width.
``TPULSE`` rises at the core edge that ends cycle 4 of the sample pipeline
(specification, section 3) of the epoch's last sample when the reference
channel is even, and cycle 5 when it is odd.

5. Concurrent requests
======================

The table below gives the outcome wherever two requests can meet on one
address or resource. Where the order is free, the table says so and states
what holds in either order.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Resource
     - Requests
     - Outcome
   * - Carrier word of a channel
     - Host write of ``CARR_FREQ`` and loop updates
     - The load request reaches the loop one core cycle after the register
       block's access cycle (section 3) and sets the word and the integrator
       at once.
       The loop updates of every dump of that channel whose registers loaded
       before the request (*T*\ +2, specification, section 4.7) are dropped,
       whether they are in the history write, in the queue, in a pass or in
       the loop pipeline, and so is an update in the same cycle. The host
       value wins over all of them. Dumps whose registers load in the cycle
       of the request or later update from the written value. A host read
       during an update returns the word before or after it (order free).
   * - Carrier word of a channel
     - Slice use at an epoch start and a host write or loop update
     - The slice uses the word as it stands in the cycle before the epoch's
       first sample is taken. A later write or update is used from the next
       epoch.
   * - Product banks
     - Product unit and host reads
     - They never meet. The product unit uses the active bank alone and the
       host reads the frozen bank alone.
   * - Product banks
     - Bank swap and a pass
     - The swap waits until no pass is running, and a queued pass waits for
       the swap. ``ACTIVE`` changes in the swap cycle, and every channel's
       next pass is a first pass.
   * - Product banks
     - Bank swap and a host read
     - A host read uses the bank that is frozen in its grant cycle, and its
       data comes from that bank even if the swap lands before the data
       returns. A frame that spans a swap can return words of both banks, so
       the host requests ``SWAP`` and reads ``BANK.ACTIVE`` before it reads
       the bank.
   * - Product banks
     - A second ``SWAP`` while one is pending
     - Merged with the pending swap.
   * - History SRAM of a channel
     - Dump write, product read, host read
     - Fixed priority: dump write, product read, host read. A pass reads its
       current dump only after the dump's last write, and reads no slot that a
       pending dump write targets while ``EPOCH_CHIPS`` is at least 64. A host
       read waits at most 16 cycles and returns the old or the new word of a
       slot being written, depending on whether its grant comes before the
       dump write of that address (order free).
   * - History SRAMs and banks
     - BIST and every other request
     - BIST has the SRAMs alone. From the datapath reset of the run to the
       third core edge after its end every window reads 0 and makes no SRAM
       access. A host read still waiting for its data when the reset is
       asserted returns 0.
   * - BIST controller
     - ``START`` during traffic
     - The run waits, with no time limit, for the dump writes and the product
       unit to be idle for 16 cycles in a row, then holds the datapath soft
       reset and runs. A ``START`` while ``BUSY`` is ignored.
   * - Channel registers
     - Host write while the channel is enabled
     - ``CODE_STEP``, ``CH_CFG`` and the ``INIT`` registers take effect at
       once and not at a defined sample. ``INIT`` values are used from the
       next epoch start. ``CODE_STEER`` is applied at the first sample of the
       next epoch, or of the epoch after when it is written in the cycle that
       sample is taken or the cycle before. ``CARR_FREQ`` is a load request,
       as above. A ``CH_CFG`` write while enabled leaves the symbol alignment
       and the epoch in progress not specified until the next enable.
   * - Global configuration
     - Write of ``LAGS``, ``PROD_CFG`` or ``LOOP_CFG`` during a pass
     - Used from the next pass. A pass takes every setting at its start and
       never mixes old and new values.
   * - Channel enable
     - ``CH_ENABLE`` cleared during a dump write of that channel
     - The write stops. The dump reaches no pass, and neither the dump count
       nor the history count advances. A dump whose eight writes are done
       when the enable falls is complete. Both counts include it, and its
       pass is dropped if it has not started.
   * - Channel enable
     - ``CH_ENABLE`` change and a pass of that channel
     - A pass of a channel that is disabled at any time while the pass runs
       still completes its bank writes, but makes no symbol or loop update and
       leaves the channel's first-pass flag set, so the next run overwrites
       its entries. A queued pass of a disabled channel is dropped.
   * - Product queue
     - Dumps of several channels in one cycle
     - Queued in channel order.
   * - Product queue
     - A dump of a channel whose previous dump is still queued
     - The channel keeps its place, its pass uses the newest dump and
       ``QUEUE_OVF`` is set. The older dump's products, symbol and loop
       update are lost.
   * - Symbol register
     - ``SYMBOLS`` fetch and a symbol shifted in, same cycle
     - The fetched word holds the register before the shift. The new symbol
       counts toward the next ``SYM_FULL`` (section 3.3).
   * - ``STATUS``
     - W1C write and a new event on the same bit, same cycle
     - The event wins. The bit stays set and ``IRQ`` stays high if the bit is
       masked in.
   * - ``TPULSE``
     - Write of ``TPULSE`` and the end of the *N*-th epoch, same cycle
     - The write wins. The epoch count restarts and no pulse is made.
   * - SPI request
     - ``SPI_CS_N`` rise and the last edge of a word
     - The word's request completes and no second request is made.
   * - SPI slave
     - ``RST_N`` during a frame
     - The frame is ignored while ``RST_N`` is low. When ``RST_N`` rises the
       slave starts a new frame, so the host raises ``SPI_CS_N`` before its
       next ``SPI_SCK`` rising edge.
   * - Datapath
     - ``CTRL.DP_RESET`` write and a datapath access
     - They cannot overlap. The register block serves one request at a time,
       so no datapath access is in flight when ``CTRL`` is written.
