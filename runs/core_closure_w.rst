.. ------------------------------------------------------------------
.. core_closure_w.rst   Runs core-w and chip-w: soft-reset clear mended
.. ------------------------------------------------------------------

Runs core-w and chip-w: soft-reset assertion mended, group skew trimmed
=======================================================================

1. Cause and fix
----------------

Run core-v (``runs/core_closure_v.rst``) left two targets missed: the
soft-reset assertion through the clear arcs and the skew of shift group 1.

**Soft-reset assertion.** The datapath and sample path soft resets were
asserted straight from their request flops (``dp_reset``, the BIST's
``dp_hold`` and ``samp_reset``) through the clear of their synchronizers.
The clear reaches the flops of its domain through a tree to about 7,000
flops, at no fixed time in the cycle, and registers that the reset keeps
took data from cleared flops within that cycle. On run core-v those paths
missed by 4.880 ns (datapath) and 1.450 ns (sample path) at the slow
corner, so a ``CARR_FREQ`` word, ``QUEUE_OVF``, the register block, the
time pulse, the BIST controller, the SRAM ports or the slices' rotation
banks could load a mixture of old and new bits when a soft reset was
requested in the cycle of their load.

Commit f204f4f adds ``rtl/vd_soft_reset.sv`` to each soft reset. A quiet
flag sets one edge after the request, the clear is armed one edge later,
and the flag holds for four edges after each assertion and after a chip
reset. Every output of a soft-reset domain that a kept register reads
passes a gate that the flag holds at its reset value, and the ``CARR_FREQ``
words and ``QUEUE_OVF`` take no update while it is set. The release is
unchanged. ``scripts/soft_reset_proof.sh`` proves the window with PDR for
any request sequence, and fails on a copy whose window is one cycle long.
``scripts/targets/clear_arcs.tcl`` now times the clear with the flag held
at 1 by case analysis, and counts the kept registers with it free.

**Group 1 skew.** Two ``sg13g2_buf_8`` of group 1's register tree sat
beside the bank SRAMs on run core-v and drove about 0.24 pF of extracted
wire each. The placement estimate at the tree read the group at 0.263 ns
and sign-off's parasitics of the routed base at 0.638 ns, and ECO round
one, which only takes out delay buffers and delays early gates, left
0.627 ns. Commit 4c2b7f9 makes round one first size a tree buffer one size
up where its sinks average more than 0.15 ns after the group's median and
its output slew at the slow corner exceeds 0.12 ns. On a copy of run
core-v's final core it sized five buffers and group 1 spread 0.399 ns.

No ECO script or metal patch outside the flow's own stages belongs to run
core-v's layout, so none is kept aside for it.

2. Run
------

Runs core-w and chip-w are one ``make signoff NUM_CORES=12`` in a fresh
clone of commit 6fbf8c0 with an empty build folder, started at 03:57 UTC.
The clone was fast-forwarded while it ran: at 04:44, during the base
route, to 4c2b7f9 (the clock step of ECO round one, which started at
04:47), at 05:51, during round two, to 76af311 (scan pins left out by the
clear-arc script, which the targets step reads at the end), and at 09:14,
after the proof step had run, to 7c16135 (the stricter window proof). None
changed a file that the run had read before, and the Makefile is the same
in all three, so the run stands for a clean run of 76af311.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Stage
     - Ended
     - Note
   * - Synthesis, floorplan, placement, clock tree
     - 04:11
     - 61,492 cells from synthesis (core-v 61,879)
   * - Routed base
     - 04:46
     - flow timer on sign-off's parasitics: -0.40 ns setup, 0.00 ns hold
   * - ECO rounds one to four
     - 05:20, 05:54, 06:23, 06:52
     - at the start of rounds two to four: +0.02/0.00, -0.02/+0.04,
       +0.11/+0.04 ns
   * - Tie-cell sharing (``eco5``)
     - 07:06
     - 1,102 tie cells removed
   * - Core sign-off, both configurations
     - 08:47
     - started after the views and the chip build
   * - Chip sign-off, both configurations; ``make signoff`` ends
     - 09:16; not ended
     - the chip's configurations ended at 09:16; the targets step had
       passed the skew when the session landed at 09:35 and stopped the
       run, and the other eleven steps ended with 0

Round one sized eight clock tree buffers up (five in group 1, three in
group 3), took out eight delay buffers and put nine ahead of early gates::

    clock_skew_eco: group 1 spread 0.588 ns, 0.431 ns after sizing
    clock_skew_eco: group 3 spread 0.551 ns, 0.475 ns after sizing
    clock_skew_eco: 8 buffers sized up, 8 delay buffers out, 9 buffers in, 30 clock nets to route again

3. Sign-off
-----------

The core's two configurations ended::

    SIGNOFF PASS veneer_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS veneer_core_shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the chip's::

    SIGNOFF PASS veneer_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS veneer_chip_shift: 30 passed; not applicable: frozen, rebuilt, faults, record

The chip's slack through the core's views is +2.155 ns setup and +0.594 ns
hold, and its LVS compares 24 of 24 items. The scan and BIST simulations
of both levels passed (the chip's scan compared 32,856 bits, and the
capture changed 1,956 flops), and so did the IR reports at 1.25 times
power (func 0.317% ``VDD``, shift 0.215% ``VDD``).

The bench passed 18 of 18 items. The first mutant draw caught 26 of 30
(86.7%, limit 85%) and the control draw 20 of 20. Beside the three
survivors of run core-v, mutant 30 survived: the sample-path soft reset's
window restarting in every cycle of the request (``'!armed' stuck at 1``
in ``u_reset_control.u_samp_soft.hold``), which keeps the quiet flag three
edges longer after the release and changes nothing at the ports. A bench
check on the flags inside the core was tried after the run, and sign-off's
design check refuses it (``bench/inside``), so the window proof took the
rule instead (commit 7c16135): the flag must be low in the cycle after one
with the request low, outside the windows, and the proof fails on mutant
30.
The window proof (``scripts/soft_reset_proof.sh``) passed as a step of
``make signoff``.

4. Soft-reset assertion through the clear arcs
----------------------------------------------

``clear_arcs.tcl`` read the final core (``eco5/6_final.odb``) with
sign-off's SPEF of each corner and the func SDC, every net annotated. The
quiet flag (``u_calm``, held inverted) was set by case analysis, and the
kept registers were also counted with it free::

    u_dp_sync with the quiet flag free: 802 endpoints of kept registers, worst setup slack -5.670 ns at u_product_unit/u_frequency_loop/carr_freq[122]$_DFFE_PN0P_/D
    u_samp_path_rd_sync with the quiet flag free: 222 endpoints of kept registers, worst setup slack -1.530 ns at g_slice[2].u_slice/u_rotation_bank/rot_i[24]$_DFF_PN0_/D
    clear u_dp_sync setup slow: no path to a kept register with the quiet flag u_reset_control/u_dp_soft/u_calm/Q at 1 (802 with it free; left out: 14563 cleared, 731 without reset, 88 clock gates, 0 SRAM data, 283 scan) PASS
    clear u_samp_path_rd_sync setup slow: worst slack 2.910 ns over 5 endpoints of kept registers with the quiet flag at 1 (...), from u_register_block/samp_reset$_DFFE_PN1P_ to u_sample_fifo/g_sync[3].u_rd_to_wr/u_stage1/D, at least 0.000 PASS

The slack with the flag held is given below against run core-v's, which
had no flag.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Reset, check
     - core-v slow; fast (ns)
     - core-w slow (ns)
     - core-w fast (ns)
   * - Datapath, setup
     - -4.880; +2.780
     - no path
     - no path
   * - Datapath, hold
     - +3.320; +1.210
     - no path
     - no path
   * - Sample path, setup
     - -1.450; +3.880
     - +2.910 (5 endpoints)
     - +5.650 (5 endpoints)
   * - Sample path, hold
     - +1.700; +0.590
     - no path
     - no path

The five endpoints left through the sample-path reset are the FIFO's
read-pointer synchronizer inputs in the write domain, whose flops the same
request clears through the write side's synchronizer. On the round-one
core the datapath reset still reached 545 scan data pins of kept flops
(worst -0.360 ns slow), which the func mode's ``SCAN_EN`` at 0 leaves
unused, so commit 76af311 leaves scan pins out and counts them. On the
synthesized core with ideal wires, the script failed on a copy of the RTL
without the gate on the time pulse's epoch pulses (25 endpoints of the
time pulse reached), and it fails on run core-v's final core, which has no
quiet flag.

5. Skew
-------

The skew script read the final core with sign-off's SPEF::

    skew shift_clk0 slow  0.348 ns  limit 0.600  PASS  (2623 sinks, 2 SRAM, late 0.348, early 0.315, spef slow_1p08V_125C.spef)
    skew shift_clk1 slow  0.403 ns  limit 0.600  PASS  (2642 sinks, 4 SRAM, late 0.403, early 0.365, spef slow_1p08V_125C.spef)
    skew shift_clk2 slow  0.330 ns  limit 0.600  PASS  (2488 sinks, 2 SRAM, late 0.330, early 0.298, spef slow_1p08V_125C.spef)
    skew shift_clk3 slow  0.391 ns  limit 0.600  PASS  (2677 sinks, 0 SRAM, late 0.391, early 0.353, spef slow_1p08V_125C.spef)

At the fast corner the groups read 0.140, 0.182, 0.139 and 0.192 ns. These
figures, the clear-arc figures and the area figures come from
``scripts/targets/run_targets.sh --only skew,clear,area`` on the run's
final core beside ``make signoff`` (07:22), with the SPEF of sign-off's
parasitics run for the views; ``make signoff``'s own targets step
had measured the same skew at both corners, with the same figures, when
the landing stopped it, so the insertion from the pads and the flat timing
of this layout were not measured.

6. Figures before and after
---------------------------

Run core-v/chip-v against this run, both from ``make signoff`` of the
same flow and thread count.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - core-v/chip-v
     - core-w/chip-w
   * - Setup, func slow; shift slow (core sign-off)
     - +0.100 ns; +2.032 ns
     - +0.115 ns; +1.991 ns
   * - Hold, func fast; shift fast (core sign-off)
     - +0.048 ns; +0.048 ns
     - +0.035 ns; +0.069 ns
   * - Worst clock slew, typical
     - 115.73 ps
     - 114.70 ps
   * - Skew in the shift groups, slow
     - 0.308, 0.626, 0.340, 0.343 ns
     - 0.348, 0.403, 0.330, 0.391 ns
   * - Soft-reset assertion through clear arcs, setup slow
     - -4.880 ns (datapath), -1.450 ns (sample path)
     - no path (datapath), +2.910 ns (sample path)
   * - Insertion from ``CLK``; from ``TEST_CLK`` (slow, chip flat, from the pad pin)
     - 3.360 ns; 3.408 ns
     - not measured
   * - Power, core func; core shift (typical)
     - 44.41 mW; 44.21 mW
     - 43.79 mW; 43.96 mW
   * - IR of the core alone, worst rail (func; shift)
     - 0.216%; 0.122%
     - 0.219%; 0.126%
   * - Hold buffers; utilisation over the core less the keep-out
     - 0.88% (727 cells); 52.84%
     - 0.90% (736 cells); 52.63%
   * - Cells at synthesis; placed
     - 61,879; 71,207
     - 61,492; 70,768
   * - Mutants, first and control draws
     - 90% (27 of 30), 100% (20 of 20)
     - 86.7% (26 of 30), 100% (20 of 20)
   * - Chip slack through the core's views (chip sign-off)
     - +1.533 ns setup, +0.553 ns hold
     - +2.155 ns setup, +0.594 ns hold
   * - Power, chip func; chip shift
     - 44.77 mW; 44.50 mW
     - 44.15 mW; 43.88 mW
   * - IR at 1.25 times power, core and chip combined (func; shift)
     - 0.324%; 0.213% ``VDD``
     - 0.317%; 0.215% ``VDD``

7. Not checked
--------------

* No ``make release`` and no ``make handoff`` ran on these runs.
* Mutant 30 is caught by the window proof of commit 7c16135, after the
  run, and not by the bench.
* ``make signoff`` did not end: its targets step was stopped after the
  skew, so the insertion from the pads and the flat timing were not
  measured, and the port slack was not read with budgets from this run's
  arrivals.
* The clear-arc target's left-out classes rest on reasoning given in the
  targets document, section 2.8, and not on a check of their own after a
  soft reset.
* The tester intervals of the integration notes, section 5.1, were
  measured on run chip-v and not again on this run.
