.. ------------------------------------------------------------------
.. core_closure.rst   Register decode, clock area and wire estimates
.. ------------------------------------------------------------------

Register decode, clock area and wire estimates
==============================================

1. Result
---------

Run core-j is the core of commit d012c6b from synthesis to GDS, and
run core-k repeats its global and detailed routing with the wire
estimates of commit 12b2434. The RTL of commit d012c6b is the frozen
RTL. On run core-j the netlist-to-RTL comparison, the recovery checks
and the clock slew pass, which all failed on run core-h, and the
utilisation meets its target. Setup still failed after extraction,
because the flow's estimate of Metal5 capacitance is half of the
extracted one. Run core-k corrects the estimate.

2. Changes
----------

The table lists each change with the miss of run core-h that it
answers.

=======================================  ==========================================
Miss on run core-h                       Change
=======================================  ==========================================
Setup -1.906 ns, register decode         Host address decoded into registered
                                         selects a cycle ahead of the access
rtl: 1,960 registers unmatched           No duplicate ``rot_q`` registers, step
                                         and gain words at their significant
                                         width, packed multiplier arrays,
                                         ``fsm_encoding = "none"`` on the
                                         access state
Utilisation 54.06%                       Clock trees of ``sg13g2_buf_8``
                                         (``CTS_BUF_LIST``)
Slew and capacitance after routing       ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20%
Hold -0.021 ns after routing             ``HOLD_SLACK_MARGIN`` 0.08 ns
=======================================  ==========================================

3. Run core-j
-------------

Synthesis gave 70,460 cells (70,001 on run core-h). Global routing ended
with no overflow, and detailed routing with no marker after two rounds of
antenna repair. The clock buffers take 69,864 um2, against 136,000 um2
with ``sg13g2_buf_16``. The flow met setup at global route (+0.051 ns)
and hold (+0.080 ns). Sign-off then read::

    fail setup/func/slow_1p08V_125C: -1.3469 ns, u_register_block/ch_enable[1]
         to u_product_unit/u_symbol_decision/sym_ovf[2]; 478 of 21601 endpoints miss
    ^ u_product_unit/u_symbol_decision/_4754_/Y (sg13g2_nand3_1)  175.9 fF  slew 2.395  1.948 ns

The nand3 drives one load 600 um away over 669 um of wire. A fit of
sign-off's slow-corner capacitance against the routed length of 20,234
nets gave 0.126, 0.174, 0.176 and 0.180 fF/um on Metal2 to Metal5,
where the platform's estimate takes 0.169, 0.183, 0.166 and 0.086. Long
nets run on Metal5, so the flow saw half of their load and left them
unbuffered. ``flow/scripts/layer_rc.tcl`` now gives Metal4 and Metal5
the fitted values. The roots of seven small clock trees (the sample
clock and each channel's code clock) drove 16 sinks against the kit's
fanout limit of 8; ``flow/scripts/clock_fanout.tcl`` splits them before
global routing.

The table gives the figures of run core-j.

=====================================  =================  ==================
Figure                                 core-h             core-j
=====================================  =================  ==================
Setup, func slow (ns)                  -1.906 (718)       -1.347 (478)
Hold, func fast (ns)                   -0.021 (9)         -0.022 (3)
Recovery, func slow (ns)               -0.269 (32)        met
Clock slew over 150 ps                 2 pins             none
Slew, capacitance, fanout over limit   80, 31, 7 pins     50, 6, 7 pins
rtl (registers unmatched)              1,960              0, PASS
Utilisation (core less keep-out)       54.06%             52.68%
Hold buffers (share of cell area)      0.71%              1.12%
Shift group skew, slow (ns)            0.43 to 0.63       0.56 to 0.83
=====================================  =================  ==================

The shift group skew grew with the smaller clock buffers: the gated
branches (dump buffers, code clocks, bank port) arrive up to 0.83 ns
apart in group 1. It is listed as open.

4. Run core-k
-------------

Run core-k started from the clock tree database of run core-j, split the
seven clock roots and routed again with the fitted wire capacitance.
Global routing ended with no overflow, and its repair left -0.422 ns at
46 endpoints (-0.7 ns TNS) where it had seen none before. Detailed
routing ended with no marker after three rounds of antenna repair.
Sign-off read::

    fail setup/func/slow_1p08V_125C: -0.71963 ns,
         u_product_unit/u_symbol_decision/pass_first_epoch to sym_ovf[2]; 143 of 21601 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.1229 ns, SPI_MOSI to u_spi_slave/held_wdata[0]; 7 endpoints

The table compares the two runs.

=====================================  =================  ==================
Figure                                 core-j             core-k
=====================================  =================  ==================
Setup, func slow (ns)                  -1.347 (478)       -0.720 (143)
Setup TNS, func slow (ns)              -202.4             -31.3
Hold, func fast (ns)                   -0.022 (3)         -0.123 (7)
Slew, capacitance, fanout over limit   50, 6, 7 pins      4, 3, 0 pins
Utilisation (core less keep-out)       52.68%             52.79%
Hold buffers (share of cell area)      1.12%              1.15%
Scan shift, 12 chains                  PASS               PASS
Memory BIST, 8 faults                  PASS               PASS
Shift group skew, slow (ns)            0.56 to 0.83       0.58 to 0.89
Insertion from the CLK pad, slow (ns)  not measured       3.28 to 3.66
LVS                                    not finished       PASS
=====================================  =================  ==================

The remaining setup miss lies in channel 2's symbol decision logic,
which the placer spreads up to 600 um from its flops; placement was not
repeated with the new estimate. A timing ECO on the routed core with
sign-off's parasitics at both corners (``flow/scripts/eco.tcl``) read the
same -0.720 ns. Its first attempt crashed in buffer removal
(``Resizer::stitchTrees``, signal 11), and its second stopped at
RSZ-0074 (no global route for a buffer tree on an untouched net) after
sizing and pin swaps had brought the slack to -0.445 ns. A third
attempt (variant ``eco``), with sizing and pin swaps for setup and
buffers for hold, resized 21 cells, swapped pins on 20 and inserted 43
hold buffers, and its detailed route of the 1,396 touched nets ended
with no marker. Sign-off's timing checks on it read::

    fail setup/func/slow_1p08V_125C: -0.50657 ns, u_bank_port/pb_return_bank
         to u_product_unit/u_bank_update/entry_q[0][3]; 51 of 21601 endpoints miss
    fail rules/Min_Area/Metal2: 15889 (Metal3 2250, Metal4 586), Metal_Spacing/Metal2: 21

Hold is met there, but the router's own check of sign-off finds minimum
area faults on nets the ECO did not touch, such as ``CLK``, and seven
``SCAN_OUT`` ports lost their buffer, so the variant is not used. The
views and sign-off stay on run core-k. The core's DRC of run core-k,
with the kit's extra rules, had not finished when these records were
written.

The smaller clock buffers and the split roots lengthened the trees: at
the slow corner groups 1 and 3 arrive 3.54 and 3.66 ns after the ``CLK``
pad, against 3.5 ns, and the arrivals inside three shift groups spread
over more than 0.6 ns. Both are open. The fast corner meets both
limits.
