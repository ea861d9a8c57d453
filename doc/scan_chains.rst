.. ------------------------------------------------------------------
.. scan_chains.rst   Veneer-Demod core scan chains
.. ------------------------------------------------------------------

========================
Veneer-Demod scan chains
========================

This file is generated from the final core database and its chain map by
``scripts/handoff/scan_chains.py``, which ``make handoff`` runs as follows. It
is not edited by hand.

.. code-block:: sh

   openroad -python -no_init -exit scripts/handoff/scan_chains.py \
     --odb build/veneer_core/results/ihp-sg13g2/veneer_core/eco5/6_final.odb \
     --chains build/veneer_core/results/ihp-sg13g2/veneer_core/base/scan_chains.tsv \
     --pinout build/handoff/veneer_chip/veneer_chip_pinout.csv \
     --csv build/handoff/veneer_core/veneer_core_scan_chains.csv \
     --rst doc/scan_chains.rst

1. Chains
=========

``veneer_core`` has 12 scan chains with 10,422 scan flops in 4
groups. Chain *c* belongs to group *c* / 3 and shifts on that group's clock
(``shift_clk0`` to ``shift_clk3``). It enters at ``SCAN_IN[c]`` and leaves at ``SCAN_OUT[c]``, and the
pad numbers are those of the pinout, with side and position in parentheses.
The first flop is the one that the scan input feeds, and the last flop drives
the scan output.

The chains are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 7 9 9 8 30 30

   * - Chain
     - Group
     - In pad
     - Out pad
     - Length
     - First flop
     - Last flop
   * - 0
     - 0
     - 64 (S03)
     - 63 (S04)
     - 874
     - ``g_history[1].u_hist_port/u_sram/rdata[30]$_DFF_PN0_``
     - ``g_history[1].u_hist_port/u_sram/rdata[0]$_DFF_PN0_``
   * - 1
     - 0
     - 62 (S05)
     - 61 (S06)
     - 874
     - ``g_history[1].u_hist_port/u_sram/data_s1$_DFF_PN0_``
     - ``g_history[0].u_hist_port/u_sram/rdata[12]$_DFF_PN0_``
   * - 2
     - 0
     - 60 (S07)
     - 59 (S08)
     - 873
     - ``g_history[1].u_hist_port/u_sram/addr_s1[4]$_DFF_PN0_``
     - ``g_history[1].u_hist_port/u_sram/addr_s2[3]$_DFF_PN0_``
   * - 3
     - 1
     - 56 (S11)
     - 55 (S12)
     - 880
     - ``g_history[2].u_hist_port/u_sram/addr_s1[3]$_DFF_PN0_``
     - ``g_history[2].u_hist_port/u_sram/addr_s2[0]$_DFF_PN0_``
   * - 4
     - 1
     - 54 (S13)
     - 53 (S14)
     - 879
     - ``g_history[2].u_hist_port/u_sram/rdata[4]$_DFF_PN0_``
     - ``g_history[2].u_hist_port/u_sram/rdata[22]$_DFF_PN0_``
   * - 5
     - 1
     - 52 (S15)
     - 51 (S16)
     - 879
     - ``g_history[2].u_hist_port/u_sram/rdata[6]$_DFF_PN0_``
     - ``g_history[2].u_hist_port/u_sram/rdata[5]$_DFF_PN0_``
   * - 6
     - 2
     - 43 (E05)
     - 42 (E06)
     - 829
     - ``g_slice[2].u_slice/g_tap[3].u_tap/g_lane[0].value_a[10]$_DFF_PN0_``
     - ``g_slice[2].u_slice/g_tap[3].u_tap/g_lane[0].value_b[10]$_DFF_PN0_``
   * - 7
     - 2
     - 41 (E07)
     - 40 (E08)
     - 829
     - ``u_reset_control/u_dp_soft/u_calm``
     - ``u_reset_control/u_dp_soft/hold[1]$_DFFE_PN1P_``
   * - 8
     - 2
     - 39 (E09)
     - 38 (E10)
     - 828
     - ``u_reset_control/u_dp_sync/u_sync/u_stage1``
     - ``g_history[5].u_hist_port/hrd_dvalid$_DFF_PN0_``
   * - 9
     - 3
     - 37 (E11)
     - 36 (E12)
     - 893
     - ``u_product_unit/u_bank_update/entry_i[1][21]$_DFFE_PP_``
     - ``u_product_unit/u_bank_update/entry_i[0][21]$_DFFE_PP_``
   * - 10
     - 3
     - 35 (E13)
     - 34 (E14)
     - 892
     - ``u_product_unit/u_symbol_decision/sum[63]$_DFFE_PN0P_``
     - ``u_product_unit/u_symbol_decision/sum[92]$_DFFE_PN0P_``
   * - 11
     - 3
     - 33 (E15)
     - 32 (E16)
     - 892
     - ``u_product_unit/u_symbol_decision/sum[5]$_DFFE_PN0P_``
     - ``u_product_unit/u_symbol_decision/sum[93]$_DFFE_PN0P_``

2. Groups
=========

The table below gives the flops of each group and the spread of its chain
lengths.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 16 16

   * - Group
     - Clock
     - Chains
     - Flops
     - Lengths
   * - 0
     - ``shift_clk0``
     - 0, 1, 2
     - 2621
     - 873 to 874
   * - 1
     - ``shift_clk1``
     - 3, 4, 5
     - 2638
     - 879 to 880
   * - 2
     - ``shift_clk2``
     - 6, 7, 8
     - 2486
     - 828 to 829
   * - 3
     - ``shift_clk3``
     - 9, 10, 11
     - 2677
     - 892 to 893
