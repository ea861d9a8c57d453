.. ------------------------------------------------------------------
.. design_review.rst   Review findings, fixes and their checks
.. ------------------------------------------------------------------

==========================
Veneer-Demod design review
==========================

1. Findings
===========

The plan was reviewed against the requirements alone, by working concrete
cases through it: ordinary operation, limits, errors and mode changes, and the
area, pin, timing, clock and power budgets. A second review of the fixed plan
added DR-12 to DR-16, and DR-17 and DR-18 were found while the arithmetic was
specified. Every fix is in the specification, and every fix of the logic is
in the RTL. DR-19 to DR-35 were found in the runs up to sign-off and are listed
in section 2.

The last column names the check that covers each finding. Bench runs are those
of the top-level testbench, named by their ``+test=`` argument, and model
tests are those of the reference model. Runs are named as in the run table.
The final core is run core-r (variant ``eco5``) and the final chip run chip-r,
both from the release run on commit 5c9b49c, which ends in SIGNOFF PASS at
both levels. A finding whose
check is not yet in a run is marked open, with the check that would cover it.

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
     - Bench ``spi_frames``: writes of 1 to 3 words with ``SPI_CS_N`` raised
       0.5, 7 and 20 ns after the last edge, and back-to-back frames; every
       register is checked, and a repeated access would show as a second
       bank swap. Bench ``resets``: frames cut at eight points write nothing.
   * - DR-2
     - The FIFO read whenever not empty: at 2.23 cycles a sample, 23% of read
       gaps are 3 cycles, so a read lands on an odd cycle and slot A's sample
       enters channel 2\ *s*\ +1. About half of each epoch's samples reach
       the wrong channel.
     - high
     - Fixed two-cycle slot frame; the FIFO is read only in the frame's first
       cycle; samples carry a valid bit.
     - Bench ``slots``, with a sample clock offset (``+samp_ppm``) and phase
       (``+samp_phase_ns``): every channel on its own satellite, dumps and
       prompt products match the model, and every channel peaks on its own
       prompt tap.
   * - DR-3
     - With the full AltBOC replica the prompt sums four components whose data
       and secondary-code signs differ each epoch. At the E5b-I symbol lag a
       data flip can decide as no change, and the prompt is 0 in 6 of 16 sign
       patterns, so the loop loses its signal in about 37% of epochs.
     - high
     - Per-channel replica select (full AltBOC or one component on its own
       sideband); symbols decided on a data component at its secondary-code
       period; loop discriminator insensitive to sign flips.
     - Bench ``symbols``: a modelled signal with data and secondary codes;
       decided symbols equal the differential data on E5a-I and E5b-I. Bench
       ``loop``: pull-in on single data components.
   * - DR-4
     - After reset, channel 0's first dump forms its lag-1 product from a
       history slot never written. The SRAM model returns X into the loop
       integrator and carrier NCO; in silicon the first frequency step is
       random. After a soft reset, products read epochs from before it.
     - high
     - Per-channel count of epochs written since reset or enable; products,
       symbols and loop updates at lag *d* skipped until the count exceeds
       *d*.
     - Four-state simulation (Icarus, ``scripts/four_state_sim.sh``): no
       control output unknown after reset. Bench ``resets``: channel state,
       history and prompt products match the model after ``RST_N``, datapath
       and sample path resets in mid-traffic and from a random start. Bench
       ``banks``: lags not yet covered read 0 after the first swap.
   * - DR-5
     - The carrier word had two writers and the integrator three. A datapath
       reset cleared the integrator and kept the word, so the loop's first
       write pulled a 3 kHz Doppler to near 0. A host write inside the loop's
       read-to-write window was overwritten.
     - medium
     - The loop owns word and integrator; a host write is a load request that
       wins over the updates of every earlier dump; the word is kept through
       a datapath reset and the integrator reloaded from it.
     - Bench ``loop``: ``CARR_FREQ`` writes at 40 points across a dump's pass,
       the written value never lost, and a datapath reset while tracking.
       Bench ``bist``: word kept and integrator reloaded over a BIST run.
   * - DR-6
     - BIST started during a pass: a product read in cycle *t* and
       ``A_BIST_EN`` rising at *t*\ +1. The kit's datasheet forbids access in
       the cycle before and after the change; neither model nor Liberty checks
       it, so sign-off passes and silicon loses a write.
     - medium
     - BIST waits for the dump writes and product unit to go idle; each
       wrapper holds ``A_MEN`` and ``A_BIST_MEN`` low one cycle either side of
       the change.
     - Assertion ``a_bist_en_guard`` in each SRAM wrapper. Bench ``bist``:
       BIST started during the passes of a dump, traffic resumed after it,
       and a second run on an idle datapath.
   * - DR-7
     - In shift the SPI flops of chains 9 to 11 are held in reset by
       ``SPI_CS_N`` idle high and unload 0 or X. Soft-reset bits are scan flops
       and reset their registers at random while shifting.
     - high
     - In test mode every reset source is bypassed to the ``RST_N`` pad, which
       is held high in shift.
     - Staggered-clock shift simulation (``scripts/scan_shift_sim.sh``) on
       run core-n's final netlist, with ``SPI_CS_N`` high, ``RST_N`` high and
       random data in all 12 chains: 10,993 bits compared, 10,382 flop
       positions probed, no error. Chip-level shift simulation through the
       pads (``scripts/chip_scan_sim.sh``, run chip-n with core-n): 32,368
       bits compared with a capture between two loads, no error. Bench
       ``shift`` covers the RTL without chains: outputs static and SRAM
       contents kept through shift.
   * - DR-8
     - A middle history row (four 416.64 um SRAMs in 1,720 um, 13.4 um gaps)
       and the product row above it block Metal1 to Metal4. Two gaps reach
       north: about 110 tracks for about 200 nets. Global route overflows about
       twofold.
     - high
     - History SRAMs in rows on the north and south core edges, in pairs
       against an 84 um central channel; at six channels two pairs in the
       south row, one in the north row and none below the keep-out; product
       SRAMs in one island around the product unit.
     - Floorplan check in CI (``scripts/check_floorplan.py``): channel widths,
       macro places and orientations. Global route of run core-n: no overflow
       on any layer (70,610 nets, 5.72 m of wire).
   * - DR-9
     - The straight ``CLK`` trunk was blocked by the SRAM rows. The detour of
       about 2 mm gives 3.61 ns insertion, 3.79 ns derated, against 3.5 ns.
       Without it the budget left 0.15 ns, under the 5% derate.
     - high
     - Straight trunk down the central channel, three-level group tree, root
       mux at 0.35 ns: 2.90 ns, 3.05 ns derated.
     - Insertion from the ``CLK`` pad, flat on the chip and core netlists
       with sign-off's parasitics, every group (``scripts/targets``, runs
       core-n and chip-n): 2.995 to 3.388 ns slow, 1.218 to 1.364 ns fast,
       against 3.5 ns.
   * - DR-10
     - A 1,720 um core gave 53% only with the keep-out counted as usable; over
       the core less the keep-out it is 54.5%. The named registers already take
       8,400 of 9,300 planned flops, so about 10,000 flops and 56% are likely.
     - medium
     - Utilization counted over the core less the keep-out; the core edge is
       computed by the flow from the synthesis at six channels.
     - Floorplan check in CI: utilization over the core less the keep-out.
       Run core-n measures 53.05% (``scripts/targets``), run core-q's
       round-four core 53.02%, and run core-r's final core 52.78% after the
       tie-cell sharing of DR-30.
   * - DR-11
     - A 10 pF board load exceeds every kit output pad's Liberty capacitance
       limit (0.66, 2.10 and 2.63 pF at the slow corner) and its 1.2 ns
       transition limit on all 15 outputs. With a 4 mA pad ``IRQ`` takes
       13.4 ns against 11.78 ns.
     - medium
     - Outputs use ``sg13g2_IOPadOut30mA``; the pad pins are listed as macro
       pins with the board load as the reason.
     - Chip sign-off of run chip-n: SIGNOFF PASS with 30 checks, electrical
       limits and output timing in ``func`` and ``shift`` among them. The 15
       output pad pins stand as macro pins with the board load as the reason
       in the chip's sign-off configuration.
   * - DR-12
     - After a swap, reset or enable, entries whose lag is not yet covered by
       history are skipped. In the new bank they keep sums from two swaps
       earlier, which the host reads as current products.
     - high
     - Every first pass writes all {tap, lag} entries of its channel, 0
       where the product is skipped.
     - Bench ``banks``: skipped lags read 0 after the first swap, and bank 0's
       first pass after the third swap overwrites the products of the first
       dumps; entries checked against the model.
   * - DR-13
     - One symbol decided per epoch from a single epoch's product: a symbol of
       4 or 20 epochs is decided 4 or 20 times at the per-epoch SNR, with no
       alignment to symbol edges.
     - high
     - Real parts summed over ``SYM_LEN`` epochs aligned by ``SYM_OFFSET``,
       one decision a symbol; a symbol with a skipped epoch is dropped.
     - Bench ``symbols``: decisions on E5a-I and E5b-I at several offsets, a
       dropped first symbol, and a symbol register that fills and overflows.
   * - DR-14
     - The shift phase counter had no defined state after capture, so the
       first shift edge could clock any group. The order then differs from the
       one that timing analysed, and the tester's edges no longer match the
       chains.
     - high
     - Counter outside every chain, cleared asynchronously while ``SCAN_EN``
       is low; the first edge after ``SCAN_EN`` rises clocks group 0.
     - Assertion ``a_phase_held`` in the clock root, in every bench run.
       Staggered-clock shift simulation on run core-n's final netlist: each
       ``TEST_CLK`` edge *n* clocked group *n* mod 4 alone, from group 0 at
       the first edge after ``SCAN_EN`` rose. Chip-level shift simulation
       through the pads on run chip-n with core-n: group 0 first after each
       ``SCAN_EN`` rise, including the load after a capture (1,732 flops
       changed by the capture).
   * - DR-15
     - BIST overwrites the history with March data while the counts still mark
       its epochs valid. The following passes multiply March patterns and feed
       them to the symbols and the loop.
     - medium
     - BIST holds the datapath soft reset for its whole run, clearing every
       count, symbol and loop state; history and banks are discarded.
     - Bench ``bist``: history counts restart after the run, and channels,
       banks and prompt products match the model after a new enable.
   * - DR-16
     - A 5-bit saturating count reaches 31 at most, so "count greater than
       31" never holds and a lag of 31 never produces.
     - medium
     - 6-bit count saturating at 32.
     - Bench ``banks``: the first lag-31 product appears at the 32nd dump.
       Bench ``loop``: lags 1, 4, 8 and 31, with the lag-31 entries read as
       first-pass zeros before they are valid and checked against the model
       after.
   * - DR-17
     - Code generator masks taken as bits 13 to 0 of the octal polynomials.
       Four of the five give sequences of period 511 to 8,191 instead of
       16,383, so the replica matches no satellite; a model built on the same
       masks would agree with the RTL and hide it.
     - high
     - Masks are bits 14 to 1 of the polynomials (``14'h20A1``, ``14'h28D8``,
       ``14'h3408``, ``14'h2992``, ``14'h2331``); every register has the full
       period and E5a-I with start 30305 (octal) begins ``32'h3CEA9DA7``.
     - Model tests of the masks, the full period of every register and the
       first three chips of E5a-I. Open: a model test of the 32-chip check
       value ``32'h3CEA9DA7``.
   * - DR-18
     - Rotation results taken as 6-bit with magnitude 28 at most. The sample
       (-8, -8) gives +32 at two rotations, which wraps to -32 in 6 bits.
     - medium
     - Rotations held as 7-bit I and Q.
     - Model test of the rotation table and of (-8, -8) at *p* = 10. Bench
       ``overflow``: 496 samples of (-8, -8) at the rotations of magnitude
       32, dumps checked against the model.

2. Findings from the runs
=========================

The findings below came from the build and sign-off runs. Each fix is in the
flow or the floorplan, and the last column names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-19
     - The two history SRAMs of a pair abutted. Their Metal1 reaches the
       outline, and chip DRC of run chip-m reported M1.b (0.18 um space)
       where they meet.
     - high
     - The SRAMs of a pair stand 10 um apart, one macro halo, above the
       largest Metal1 to Metal4 space rule (Mn.f, 0.60 um). The floorplan
       check holds all 28 macro pairs at least that far apart and fails on
       run core-m's placement.
     - Runs core-n and chip-n: DRC clean with the kit's extra rules at both
       levels.
   * - DR-20
     - Setup -0.236 ns (49 endpoints, ``func``, slow) on run core-m after
       its ECO, on the bank update path. Three causes: the area-mapped
       24-bit saturating add (20 stages of NAND and NOR), the tree builder's
       six delay buffers on the launch branch (0.58 ns between launch and
       capture), and the flow's wire capacitance, which the slow corner of
       sign-off scales by 1.12.
     - high
     - Synthesis with the ABC speed script, delay buffers taken out per group
       after the tree, and the slow corner's wire capacitance fit per corner
       in the flow (commit 287671b).
     - Run core-n sign-off: setup +0.119 ns (``func``, slow) and met in
       every mode and corner.
   * - DR-21
     - Hold at ``SPI_MOSI``. The core's minimum input delays left out the
       clock insertion that the chip's route does not match, so flat timing
       missed by 0.54 ns (SPI) and 3.08 ns (scan inputs), and run core-m's
       ECO kept -0.093 ns at ``SPI_MOSI`` to the SPI slave. Hold also missed
       by -0.021 ns (9 endpoints, ``func``, fast) from the dump buffer to a
       history SRAM ``A_DIN`` on run core-h.
     - high
     - Input minima lowered by the unmatched insertion (-0.8 ns SPI, -3.2 ns
       scan, commit fa62568), delay cells ahead of each chain's first flop,
       hold repair on sign-off's parasitics in every ECO round.
     - Flat timing of runs core-n and chip-n: hold +0.033 ns (``func``,
       fast) and +0.048 ns (``shift``, fast).
   * - DR-22
     - Chip DRC of run chip-m looked inside the core block and failed on the
       M1.b markers of DR-19 and on Metal1 pin off-grid markers inside the
       kit's SRAMs, which the core's own run black-boxes.
     - medium
     - The chip's DRC and LVS take the core block as proven by the core's own
       run on the same GDS. M1.b stays a design fault and is fixed by DR-19.
     - Run chip-n: DRC clean, LVS 24 of 24, ``levels`` 1 of 1, with run
       core-n's DRC and LVS passing on that GDS.
   * - DR-23
     - The skew script read sign-off's SPEF with the path divider set to
       ``|``. The tree builder's escaped names then matched no net, 2,756
       drivers (every gated clock tree) lost their parasitics, and the
       annotation check let 3.9% through against 5%. Run core-n read
       0.467 to 0.706 ns slow, over 0.6 ns in groups 1 and 3.
     - medium
     - The SPEF is read as written. The annotation check counts loaded nets
       only and allows 0.1% for the skew script, and it fails on run core-n
       with the base variant's SPEF (76 bare nets).
     - Run core-n's final core read again: 0.336 to 0.570 ns slow and 0.143
       to 0.211 ns fast, under 0.6 ns in every group.
   * - DR-24
     - Round two of run core-o swapped pins on ten cells in its setup repair.
       The cells kept their masters, so the ECO held them and kept their
       nets' wires, which ended on each other's pins. Detailed routing
       stopped with DRT-0206 (``checkConnectivity``).
     - medium
     - A cell whose pin connections change counts as edited and its nets are
       routed again (commit f82e294: 3,308 nets against 3,260).
     - Run core-o: round two ran again with the fix and routed, and rounds
       three and four followed; round four's full sign-off passed
       ``routing``, LVS and every check but ``slack`` and ``drc``.
   * - DR-25
     - The ECO's sizing rounds on sign-off's SPEF swapped pins (7 to 10
       cells a round on run core-o). A swapped pin is not the load that the
       net's parasitic network names, so the timer judged each swap without
       its wire: round four read +0.094 ns in the timer and -0.014 ns at
       sign-off, a trial fifth round +0.115 ns and -0.028 ns.
     - high
     - Rounds that time on sign-off's SPEF size cells without pin swaps
       (commit 2b03173). Round one keeps them, on the global route's
       estimate.
     - Trial round five on run core-o round four without swaps: +0.013 ns in
       the timer, +0.030 ns at sign-off; with the marker's net routed again
       (variant ``eco9``) the full sign-off passes (``runs/core_closure_p.rst``).
   * - DR-26
     - Run core-o's routed base had one M2.b marker (0.2099 um inside one
       Metal2 polygon, net ``g_slice[2].u_slice/acc_a[193]``): a Metal2 wire
       5 nm off its vias' track, which the router's own check passed. Every
       ECO round kept it, since none touched the net.
     - medium
     - Every ECO round checks each signal net's routed Metal2 for a space
       under the kit's M2.b value with KLayout and routes the nets it finds
       again (``flow/scripts/metal2_notches.tcl``). This replaced a list
       that named the net by hand.
     - Trial variant ``eco9`` (run core-o round four with the net routed
       again and a fifth sizing round): full sign-off passes, ``drc`` 3 of 3
       with no marker (``runs/core_closure_p.rst``). The check finds this
       net with the notch rebuilt on a copy of run core-r's routed base, and
       no net on that base itself (``runs/eco_steps.rst``).
   * - DR-27
     - The ECO marks a net without wires for the incremental route by taking
       its first pin off and putting it back. Round two of run core-p met
       the dont_touch port buffer ``scan_out_buffer_8`` as that pin and
       stopped with ODB-0370.
     - medium
     - The flag is lifted for the two calls and set again (commit 7fc4a7c).
     - Run core-p round two, continued on commit 7fc4a7c
       (``runs/core_closure_p.rst``).
   * - DR-28
     - The frequency loop's 32-bit integrator add was the core's worst path
       in every round of run core-p: 6.25 ns of the 7.3 ns cycle, 1.2 ns of
       it in the channel select's buffer tree and the 6:1 multiplexer ahead
       of the carry chain. Sizing found no move after round two, and the
       final core missed by 0.0004 ns (``gain_channel[0]`` to
       ``loop_integ[26]``).
     - high
     - Stage 3 reads the stepped channel's integrator into a register, as
       the integrator will stand at the end of that cycle, so stage 4 adds
       from a register (commit 2a42d0e). A PDR proof of the module's ports
       against the old RTL passes (``scripts/frequency_loop_equiv.sh``).
     - Run core-q, global route: +0.058 ns after repair, where run core-p
       ended at -0.099 ns on ``loop_integ[58]`` (``runs/core_closure_q.rst``).
   * - DR-29
     - ``report_check_types -violators`` leaves out a pin that is over its
       limit by less than the timer's rounding, so the ECO never saw
       ``wire7754`` at 300.3 fF against 300 fF, which sign-off failed on
       run core-p. Power recovery in round two had made that buffer a
       delay cell, and on run core-q the same step left 19 drivers over
       their load limit (up to 480 fF) before the new step.
     - medium
     - After sizing, every ECO round reads the worst pin of each limit again
       and sizes its driver up while it is within 2% of the limit
       (``flow/scripts/limit_drivers.tcl``, commit 2a42d0e).
     - Run core-q round two: 34 drivers sized up; the core's ``electrical``
       check (``runs/core_closure_q.rst``).

   * - DR-30
     - The flow's tie repair gives every constant pin a tie cell of its own.
       Run core-q's round-four core held 1,386 ``sg13g2_tiehi`` cells
       (10,059 um\ :sup:`2`), each with one load, and utilisation read
       53.02% against 53%.
     - medium
     - A stage after ECO round four lets each tie cell take over its
       neighbours' loads within 40 um, up to six, and removes the emptied
       cells; only tie nets are routed again (``flow/scripts/eco_ties.tcl``,
       variant ``eco5``, commit dbd04d8).
     - On run core-q's round-four core: 293 tie cells left, utilisation
       52.78% (``scripts/targets`` area), and the core's full sign-off of
       the result passes. Run core-r (``runs/core_closure_r.rst``).

   * - DR-31
     - Insertion from the clock pads. Only ``CLK`` was measured, and the flat
       scripts dropped the core's part of every pad-to-core net. With both
       parts read, runs core-r and chip-r reach 3.880 ns from ``CLK``
       (group 3) and 4.172 ns from ``TEST_CLK`` at the slow corner, against
       3.5 ns. ``TEST_CLK`` had a ``sg13g2_buf_1`` port buffer and a repair
       buffer ahead of its 0.9 mm trunk, and the group gates drove their
       branches' wire directly (0.45 ns, 0.44 ns slew).
     - high
     - A ``sg13g2_buf_16`` at the ``CLK`` and ``TEST_CLK`` pins once the tree
       is built, in place of the port and repair buffers, and a
       ``sg13g2_buf_16`` beside each group gate (commit 87d71b0). The flat
       scripts join the two SPEFs (commit 201125f).
     - Insertion from every clock pad per group, both modes and corners
       (``scripts/targets/clock_insertion.tcl``); annotation held to 0.1%
       with no bare clock net. Open until a full run is measured.
   * - DR-32
     - The core's port budgets assumed the planned 2.55 ns insertion, while
       the built tree's mean arrival lies 3.25 ns after the ``CLK`` pad and
       up to 3.77 ns after the ``TEST_CLK`` pad (runs core-r and chip-r).
       The ``IRQ`` and ``TPULSE`` budget was 0.21 ns looser than the chip's
       12 ns, and the sample inputs' 0.5 ns minimum had no derivation.
     - medium
     - Every budget derived from the measured mean arrival at the slow and
       fast corners, the tighter corner's value taken, in the SDCs and the
       core's configuration alike (commit 77b5b3f, from run core-r), then
       again from run core-s's routed base with the clock entry buffers
       (``IRQ`` 2.84 ns).
     - The core's sign-off port checks (``timing.port``) and flat timing of
       the chip with the core.
   * - DR-33
     - In shift mode the chip SDC bounded ``RST_N`` to 7.30 ns, which times
       the test-bypass reset tree from the pad. With the pad-to-core nets
       annotated, flat timing of runs core-r and chip-r missed by 0.524 ns.
     - low
     - ``RST_N`` held high by case analysis in the chip's shift mode, as in
       the core's, since the tester holds it high while shifting (commit
       59b02e0).
     - Flat shift timing; the chip's ``crossings`` and ``exceptions`` checks.
   * - DR-34
     - The ECO's clock slew step sized a clock buffer up above 0.21 ns at a
       sink at the slow corner, while sign-off allows 150 ps at the
       typical corner, about 0.204 ns at the slow one. On run core-t one
       flop hung on a branch buffer 171 um away read 0.209 ns and 153 ps,
       and the core failed sign-off's ``clocks`` check.
     - medium
     - Bound set to 0.18 ns (commit 7b7d168); a trial round on run core-t's
       core sized that buffer and one more up. On run core-u (release 1.1)
       ECO round one sized three clock buffers up, and the worst clock pin
       reads 126.49 ps at the typical corner in sign-off.
     - Sign-off's ``clocks`` check at the typical corner.
   * - DR-35
     - Sign-off reads a block's cell for its structural checks from the
       typical corner's view alone. With per-mode views, that is the func
       view, which relates no arc to ``TEST_CLK``, so the chip's
       ``crossings`` check found in shift mode that no clock reaches a
       register (run chip-t).
     - medium
     - The chip reads a typical view merged from the func and shift views
       (``flow/scripts/merge_views.py``, commit 3c114f5); the two crossing
       entries that matched only the single view of release 1.0 removed.
       The chip's ``crossings`` check passes in both modes on run chip-u
       (release 1.1).
     - The chip's ``crossings`` check in both modes.

3. Budgets found sound
======================

The review found these budgets sound as planned: the pad count and split per
side, the clock uncertainties, the five-cycle sample latency for slot B, the
FIFO drain rate, the product-unit and history-port throughput, the SRAM read
path (5.4 ns clock-to-output into a bare register), the accumulate loop, the IR
split and the hold-buffer budget. The ``IRQ`` and ``SPI_MISO`` output budgets
were found sound too, but they rested on the planned insertion and are derived
again from the measured one (DR-32).
