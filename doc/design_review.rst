==========================
Veneer-Demod design review
==========================

1. Findings
===========

The plan was reviewed against the requirements alone, by working concrete
cases through it: ordinary operation, limits, errors and mode changes, and the
area, pin, timing, clock and power budgets. A second review of the fixed plan
added DR-12 to DR-16, and DR-17 and DR-18 were found while the arithmetic was
specified. Every fix is in the specification. Bench runs are named by their
``+test=`` argument. Every bench run is open, and so is every flow run and
check.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A one-word SPI write: ``SPI_CS_N`` rises 10 to 25 ns after the last
       edge and clears the held data and request toggle. The core writes 0,
       and the toggle falling back makes a phantom write of 0 to address 0
       after every frame with an odd word count.
     - high
     - ``SPI_CS_N`` clears only the bit counter, shift register and MISO. The
       toggles and held fields are cleared by ``RST_N`` alone and change only
       on ``SPI_SCK`` edges.
     - Bench ``spi_frames``: frames of 1 to 3 words with ``SPI_CS_N`` raised at
       the earliest allowed time; every register checked, no extra access.
       Open.
   * - DR-2
     - The FIFO read whenever not empty: at 2.23 cycles a sample, 23% of read
       gaps are 3 cycles, so a read lands on an odd cycle and slot A's sample
       enters channel 2\ *s*\ +1. About half of each epoch's samples reach
       the wrong channel.
     - high
     - Fixed two-cycle slot frame; the FIFO is read only in the frame's first
       cycle; samples carry a valid bit.
     - Bench ``sample_phase``: sample clock phase and a small frequency offset
       against ``CLK``; each channel matches the model for its own satellite
       only. Open.
   * - DR-3
     - With the full AltBOC replica the prompt sums four components whose data
       and secondary-code signs differ each epoch. At the E5b-I symbol lag a
       data flip can decide as no change, and the prompt is 0 in 6 of 16 sign
       patterns, so the loop loses its signal in about 37% of epochs.
     - high
     - Per-channel replica select (full AltBOC or one component on its own
       sideband); symbols decided on a data component at its secondary-code
       period; loop discriminator insensitive to sign flips.
     - Bench ``symbols`` with a modelled signal carrying data and secondary
       codes; decided symbols equal the differential data on E5a-I and E5b-I.
       Open.
   * - DR-4
     - After reset, channel 0's first dump forms its lag-1 product from a
       history slot never written. The SRAM model returns X into the loop
       integrator and carrier NCO; in silicon the first frequency step is
       random. After a soft reset, products read epochs from before it.
     - high
     - Per-channel count of epochs written since reset or enable; products,
       symbols and loop updates at lag *d* skipped until the count exceeds
       *d*.
     - Four-state simulation (Icarus): no control output unknown after reset.
       Bench ``resets``: banks and loop untouched for the first *d* epochs
       after each reset. Open.
   * - DR-5
     - The carrier word had two writers and the integrator three. A datapath
       reset cleared the integrator and kept the word, so the loop's first
       write pulled a 3 kHz Doppler to near 0. A host write inside the loop's
       read-to-write window was overwritten.
     - medium
     - The loop owns word and integrator; a host write is a load request
       applied between updates; the word is kept through a datapath reset and
       the integrator reloaded from it.
     - Bench ``loop_load``: host writes in every cycle of an update window,
       and a datapath reset while tracking. Open.
   * - DR-6
     - BIST started during a pass: a product read in cycle *t* and
       ``A_BIST_EN`` rising at *t*\ +1. The kit's datasheet forbids access in
       the cycle before and after the change; neither model nor Liberty checks
       it, so sign-off passes and silicon loses a write.
     - medium
     - BIST waits for the dump writes and product unit to go idle; each
       wrapper holds ``A_MEN`` and ``A_BIST_MEN`` low one cycle either side of
       the change.
     - Assertion in each SRAM wrapper. Bench ``bist``: BIST started in
       mid-traffic, traffic resumed after it. Open.
   * - DR-7
     - In shift the SPI flops of chains 9 to 11 are held in reset by
       ``SPI_CS_N`` idle high and unload 0 or X. Soft-reset bits are scan flops
       and reset their registers at random while shifting.
     - high
     - In test mode every reset source is bypassed to the ``RST_N`` pad, which
       is held high in shift.
     - Staggered-clock shift simulation on the final netlist with ``SPI_CS_N``
       high and random data in every chain. Open.
   * - DR-8
     - A middle history row (four 416.64 um SRAMs in 1,720 um, 13.4 um gaps)
       and the product row above it block Metal1 to Metal4. Two gaps reach
       north: about 110 tracks for about 200 nets. Global route overflows about
       twofold.
     - high
     - History SRAMs in rows on the north and south core edges, split by an
       84 um central channel; the eighth SRAM on the east edge below the
       keep-out; product SRAMs in one island around the product unit.
     - Core global route with no overflow; CI floorplan check of channel
       widths, macro places and orientations. Open.
   * - DR-9
     - The straight ``CLK`` trunk was blocked by the SRAM rows. The detour of
       about 2 mm gives 3.61 ns insertion, 3.79 ns derated, against 3.5 ns.
       Without it the budget left 0.15 ns, under the 5% derate.
     - high
     - Straight trunk down the central channel, three-level group tree, root
       mux at 0.35 ns: 2.90 ns, 3.05 ns derated.
     - Insertion-delay check from the ``CLK`` pad after clock tree synthesis,
       every group, both corners. Open.
   * - DR-10
     - A 1,720 um core gave 53% only with the keep-out counted as usable; over
       the core less the keep-out it is 54.5%. The named registers already take
       8,400 of 9,300 planned flops, so about 10,000 flops and 56% are likely.
     - medium
     - First core 1,760 um, die 2,520 um; recomputed from the first synthesis.
     - CI placement check of utilization over the core less the keep-out.
       Open.
   * - DR-11
     - A 10 pF board load exceeds every kit output pad's Liberty capacitance
       limit (0.66, 2.10 and 2.63 pF at the slow corner) and its 1.2 ns
       transition limit on all 15 outputs. With a 4 mA pad ``IRQ`` takes
       13.4 ns against 11.78 ns.
     - medium
     - Outputs use ``sg13g2_IOPadOut30mA``; the pad pins are listed as macro
       pins with the board load as the reason.
     - Chip-level sign-off: electrical checks and output timing in ``func`` and
       ``shift``. Open.
   * - DR-12
     - After a swap, reset or enable, entries whose lag is not yet covered by
       history are skipped. In the new bank they keep sums from two swaps
       earlier, which the host reads as current products.
     - high
     - The first pass writes every {tap, lag} entry of its channel, 0 where
       the product is skipped.
     - Bench ``swap``: swaps at several epochs after enable; every entry
       checked against the model. Open.
   * - DR-13
     - One symbol decided per epoch from a single epoch's product: a symbol of
       4 or 20 epochs is decided 4 or 20 times at the per-epoch SNR, with no
       alignment to symbol edges.
     - high
     - Real parts summed over ``SYM_LEN`` epochs aligned by ``SYM_OFFSET``,
       one decision a symbol; a symbol with a skipped epoch is dropped.
     - Bench ``symbols``. Open.
   * - DR-14
     - The shift phase counter had no defined state after capture, so the
       first shift edge could clock any group. The order then differs from the
       one that timing analysed, and the tester's edges no longer match the
       chains.
     - high
     - Counter outside every chain, cleared asynchronously while ``SCAN_EN``
       is low; the first edge after ``SCAN_EN`` rises clocks group 0.
     - Staggered-clock shift simulation after a capture; CI scan check that
       the counter is in no chain. Open.
   * - DR-15
     - BIST overwrites the history with March data while the counts still mark
       its epochs valid. The following passes multiply March patterns and feed
       them to the symbols and the loop.
     - medium
     - BIST holds the datapath soft reset from start to end, clearing counts,
       symbols and loop state; history and banks are discarded.
     - Bench ``bist``: after the run, banks, symbols and loop untouched until
       the counts are valid again. Open.
   * - DR-16
     - A 5-bit saturating count reaches 31 at most, so "count greater than
       31" never holds and a lag of 31 never produces.
     - medium
     - 6-bit count saturating at 32.
     - Bench ``lags``: lag 31 product first appears at the 32nd dump. Open.
   * - DR-17
     - Code generator masks taken as bits 13 to 0 of the octal polynomials.
       Four of the five give sequences of period 511 to 8,191 instead of
       16,383, so the replica matches no satellite; a model built on the same
       masks would agree with the RTL and hide it.
     - high
     - Mask is bits 14 to 1 of the polynomial; every register has the full
       period and E5a-I with start 30305 (octal) begins ``32'h3CEA9DA7``.
     - Model test of each generator against the code tables of the Galileo
       OS SIS ICD. Open.
   * - DR-18
     - Rotation results taken as 6-bit with magnitude 28 at most. The sample
       (-8, -8) gives +32 at two rotations, which wraps to -32 in 6 bits.
     - medium
     - Rotation bank holds 7-bit I and Q.
     - Model test of all 256 samples at all 16 rotations; bench ``workload``
       with full-scale samples. Open.

2. Budgets found sound
======================

The review found these budgets sound as planned: the pad count and split per
side, the clock uncertainties, the ``IRQ`` and ``SPI_MISO`` output budgets, the
five-cycle sample latency for slot B, the FIFO drain rate, the product-unit and
history-port throughput, the SRAM read path (5.4 ns clock-to-output into a bare
register), the accumulate loop, the IR split and the hold-buffer budget.
