.. ------------------------------------------------------------------
.. core_closure_x.rst   Runs core-x and chip-x: release 1.2
.. ------------------------------------------------------------------

Runs core-x and chip-x: make signoff to its end, release 1.2
============================================================

1. Run
------

Runs core-x and chip-x are one ``make signoff NUM_CORES=12`` in a fresh
clone of commit 9a3e808 with an empty build folder, started at 10:18 UTC
and left alone while it ran: the clone was not changed, and no target was
stopped. The RTL, constraints and flow are those of runs core-w and chip-w
(``runs/core_closure_w.rst``), which ran the same flow from commit 6fbf8c0
with the later flow change (the clock step of ECO round one, 4c2b7f9)
pulled in before it ran.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Stage
     - Ended
     - Note
   * - Synthesis, floorplan, placement, clock tree
     - 10:32
     - 61,492 cells from synthesis
   * - Routed base
     - 11:40
     - flow timer on sign-off's parasitics: -0.40 ns setup, 0.00 ns hold;
       slowed by the release runs of section 6 beside it
   * - ECO rounds one to four
     - 12:29, 13:07, 13:36, 14:04
     - at the start of rounds two to four: +0.02/0.00, -0.02/+0.04,
       +0.11/+0.04 ns
   * - Tie-cell sharing (``eco5``)
     - 14:17
     - 1,102 tie cells removed
   * - Core sign-off, both configurations
     - 15:36
     - started at 14:34, after the core views (14:33); the chip build
       ended at 14:41
   * - Chip sign-off, both configurations
     - 16:04
     - the chip's parasitics were written at 15:36
   * - Targets step; ``make signoff`` ends
     - 16:25
     - exit status 0

2. Same layout as runs core-w and chip-w
----------------------------------------

The flow repeats at a fixed thread count. Through the routed base the
databases of this run and of run core-w are the same byte for byte
(``1_synth``, ``2_floorplan``, ``3_place``, ``4_cts``, ``5_route`` and the
base's ``6_final.odb`` and ``6_final.v``). From ECO round one on, the
databases, GDS and SPEF files carry the time they were written, so they were
compared with the GDS structure dates and the SPEF, Liberty and netlist date
lines blanked: the 25 files that ``make release`` and ``make
handoff`` read (the final core's GDS, DEF, netlist, LEF, scan chain map and
seven Liberty views; the chip's filled GDS, DEF and netlist; sign-off's
netlist, DEF and three SPEF files of each level) are the same in both runs.
The sign-off figures, the target figures and the rows that the ``--record``
runs wrote into ``runs/signoff.csv`` are the same as run core-w's too.

3. Sign-off
-----------

``make signoff`` wrote twelve steps to its status file, each with 0::

    soft_reset_proof 0, bist_netlist_sim 0, scan_shift_sim 0, chip_build 0,
    veneer_core_shift 0, veneer_core 0, chip_bist_sim 0, ir_reports 0,
    chip_scan_sim 0, veneer_chip 0, veneer_chip_shift 0, targets 0

with these verdicts::

    SIGNOFF PASS veneer_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS veneer_core_shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS veneer_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS veneer_chip_shift: 30 passed; not applicable: frozen, rebuilt, faults, record

The core's setup slack is +0.115 ns (func, slow) and its hold slack
+0.035 ns (func, fast), over 52,239 timed endpoints; the worst clock slew
at the typical corner is 114.70 ps; power is 43.79 mW func and 43.96 mW
shift. The core's DRC (3 of 3, the kit's extra rules included) and LVS (11
of 11) pass. The bench passed 18 of 18 items and coverage 3 of 3; the
first mutant draw caught 26 of 30 (86.7%, at least 85%), with the four
survivors of run core-w (5, 8, 21 and 30), and the control draw 20 of 20. The chip's slack through the core's views is +2.155 ns setup and
+0.594 ns hold, its LVS 24 of 24 and ``levels`` 1 of 1; power 44.15 mW
func, 43.88 mW shift. The project's steps printed::

    SCAN SHIFT PASS: 12 chains of 828 to 893 flops on 6_final.v, 1802 shifts a group, 11217 bits compared, 10422 flop positions probed after each of the last 16 shifts
    BIST NETLIST PASS: 6_final.v with fault-model wrappers of the kit's SRAM core, run without a fault flags no SRAM, 8 of 8 injected faults flagged alone, DONE 2620 core cycles after START
    CHIP SCAN SHIFT PASS: ... 32856 bits compared, 10422 flop positions probed, group 0 first after each SCAN_EN rise (capture changed 1956 flops)
    CHIP BIST PASS: ... BIST started and read over the SPI pads, run without a fault flags no SRAM, 8 of 8 injected faults flagged alone
    ir func  PASS  VDD 0.317 %  VSS 0.308 %  limit 2.00 %  (worst VDD, 15.9% of the limit)
    ir shift PASS  VDD 0.215 %  VSS 0.192 %  limit 2.00 %  (worst VDD, 10.8% of the limit)
    PROOF PASS (scripts/soft_reset_proof.sh)

4. Targets
----------

The targets step (``scripts/targets/run_targets.sh --only
skew,clear,insertion,area,flat``) read the final core and chip with
sign-off's parasitics and passed every item::

    skew shift_clk0 slow  0.348 ns  limit 0.600  PASS
    skew shift_clk1 slow  0.403 ns  limit 0.600  PASS
    skew shift_clk2 slow  0.330 ns  limit 0.600  PASS
    skew shift_clk3 slow  0.391 ns  limit 0.600  PASS
    clear u_dp_sync setup slow: no path to a kept register with the quiet flag u_reset_control/u_dp_soft/u_calm/Q at 1 (802 with it free; ...) PASS
    clear u_samp_path_rd_sync setup slow: worst slack 2.910 ns over 5 endpoints of kept registers with the quiet flag at 1 (...) PASS
    insertion chip CLK      core_clk   all    func  slow latest  3.079  earliest  2.316  mean  2.956 ns  port edge +0.297  limit 3.500  PASS
    insertion chip TEST_CLK shift_clk3 group3 shift slow latest  3.183  earliest  2.518  mean  3.145 ns  port edge +0.297  limit 3.500  PASS
    insertion chip SAMP_CLK samp_clk   all    func  slow latest  0.830  earliest  0.723  mean  1.031 ns  port edge +0.297  limit 3.500  PASS
    insertion chip SPI_SCK  spi_clk    all    func  slow latest  1.435  earliest  1.264  mean  1.608 ns  port edge +0.297  limit 3.500  PASS
    flat setup func  slow WNS    0.115 ns  PASS
    flat setup shift slow WNS    1.991 ns  PASS
    flat hold  func  fast WNS    0.035 ns  PASS
    flat hold  shift fast WNS    0.069 ns  PASS
    hold_buffers     0.90 %  limit below 8.0  PASS  (736 cells, 12019 of 1341181 um2)
    utilisation     52.63 %  limit 53.0  PASS  (cells and SRAM 1779812 um2 over 3382008 um2, core less keep-out)
    targets: PASS

(lines shortened). At the fast corner the skew is 0.192 ns at most, the
sample-path clear +5.650 ns, the insertion 1.327 ns from ``CLK`` and 1.386
ns from ``TEST_CLK``; no clear reaches a kept register in hold. Every flat
and insertion session reported its annotation as passing, with the 29 chip
port nets to their pads allowed bare. The insertion and flat figures are
the same as those read on run core-w/chip-w's views before this run
reached its chip. The mean arrivals of every pad, group and corner are in
``build/targets/run/mean_arrivals.txt``; those of the slow corner are::

    chip  CLK       core_clk    group0..3 func   slow  mean 2.913, 2.926, 2.937, 3.048  (all 2.956)
    chip  TEST_CLK  shift_clk0..3 (own group)  shift slow  mean 3.010, 3.025, 3.036, 3.145
    chip  SAMP_CLK  samp_clk 1.031, SPI_SCK spi_clk 1.608

5. Tester intervals
-------------------

``scripts/targets/tester_intervals.tcl`` timed the chip flat through its pads
in test mode with sign-off's parasitics of both levels
(``build/signoff/veneer_chip`` and ``build/signoff/veneer_core``), one corner
a session, every net annotated:

Slow corner::

    tester RST_N   core_clk slow: 4.780 ns from the change to the next edge at the pad, worst at u_core/u_register_block/sym_offset[3]$_DFFE_PN0P_
    tester RST_N   test_clk slow: 4.690 ns from the change to the next edge at the pad, worst at u_core/u_register_block/sym_offset[3]$_DFFE_PN0P_
    tester SCAN_EN core_clk slow: 2.060 ns from the change to the next edge at the pad, worst at u_core/u_clock_root/u_noscan_phase0/u_cell
    tester SCAN_EN test_clk slow: 1.960 ns from the change to the next edge at the pad, worst at u_core/u_clock_root/u_noscan_phase0/u_cell
    tester RST_N   arrival  slow: 7.417 ns from the pad at the latest of 19430 endpoints, at u_core/u_register_block/bus_done$_DFF_PN0_/RESET_B

At the fast corner the same five read 1.540, 1.490, 0.570, 0.520 and
2.675 ns. Against run chip-v (5.08, 5.04, 3.00 and 2.96 ns, 7.47 ns at the
least-slack path) the intervals are shorter by 0.30 to 1.00 ns. The latest
arrival is new in the script (commit fd3309b): it walks every endpoint that
``RST_N`` reaches and not only the one of least slack, and with ``RST_N``'s
input delays taken out of ``flat_tester.sdc`` it fails (``no timed
endpoint``, exit 1). The same figures were read on run core-w/chip-w's
views before this run reached its chip.

The integration notes (section 2, ``RST_N`` row; section 5.1, step 1), the
interface's ``RST_N`` row and the specification's section 2 give these
figures, the larger corner of each.

The figures above time ``SCAN_EN`` against flops and clock gates only, whose
clock pins lie behind the clock muxes that ``SCAN_EN`` selects. From commit
0514408 the script also puts a data check on the select pin of the root,
sample and SPI clock muxes, referred to the rising edge at the clock input
that each passes after the change, and adds the select's and the edge's 20
to 80% transition times to the interval between their 50% points.
``flat_tester.sdc`` there makes ``SAMP_CLK`` and ``SPI_SCK`` clocks (they
were held at 0), so the scan flops of the sample and SPI domains are timed
against their edges too. Run on the same views, in a session a corner, it
gave (slow corner)::

    tester SCAN_EN samp_clk slow: 5.370 ns from the change to the next edge at the pad, worst at u_core/u_sample_fifo/entry[2][4]$_DFFE_PP_
    tester SCAN_EN spi_clk  slow: 3.860 ns from the change to the next edge at the pad, worst at u_core/u_spi_slave/held_addr[15]$_DFFE_PN0P_
    tester SCAN_EN root mux rise test_clk slow: 4.939 ns from the change to the next edge at the pad (50% points 3.974, slews 0.759 and 0.206)
    tester SCAN_EN samp mux rise test_clk slow: 3.147 ns from the change to the next edge at the pad (50% points 2.337, slews 0.744 and 0.066)
    tester SCAN_EN spi  mux rise test_clk slow: 3.988 ns from the change to the next edge at the pad (50% points 2.861, slews 1.032 and 0.095)
    tester SCAN_EN root mux fall core_clk slow: 5.008 ns from the change to the next edge at the pad (50% points 4.267, slews 0.619 and 0.122)
    tester SCAN_EN samp mux fall samp_clk slow: 5.130 ns from the change to the next edge at the pad (50% points 4.431, slews 0.607 and 0.093)
    tester SCAN_EN spi  mux fall spi_clk  slow: 5.468 ns from the change to the next edge at the pad (50% points 4.471, slews 0.840 and 0.157)
    tester step 2 slow: 4.939 ns before the first TEST_CLK edge, set by mux_interval root,rise
    tester step 4 slow: 5.468 ns before the first CLK, SAMP_CLK or SPI_SCK edge, set by mux_interval spi,fall

The other five lines are those above, unchanged. At the fast corner step 2
reads 1.853 ns and step 4 2.050 ns, again set by the root and the SPI mux.
The select reaches the muxes about 4 ns after the pad (slow) through
``SCAN_EN``'s buffer tree and the AND with ``TEST_MODE``, while ``CLK`` and
``TEST_CLK`` reach the root mux about 0.5 ns after theirs; the phase
counter's recovery, which set 1.96 ns, is taken about 2.5 ns further down the
tree. For the sample and SPI muxes the check after the rise takes the first
edge of group clocks 0 and 3 alike, although group 3's gate passes only the
fourth ``TEST_CLK`` edge. With the sample mux's select held by case analysis
the script fails (``no timed select``, and steps 2 and 4 with figures
missing, exit 1). Integration section 5.1 gives 4.94 ns for step 2 and
5.47 ns for step 4; the interface's ``SCAN_EN`` row and the specification's
section 2.1 name all four clocks that are low at a ``SCAN_EN`` change.

6. Release 1.2 and hand-off
---------------------------

``make release`` and ``make handoff`` ran on the build folder of run core-w
(``runs/core_closure_w.rst``), whose inputs section 2 finds identical to
this run's, in a clone of commit 71ce7aa with that folder as its build,
beside this run's flow (10:37 to 11:52 UTC, at the lowest priority)::

    SIGNOFF PASS veneer_core_shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS veneer_chip: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS veneer_chip_shift: 31 passed; not applicable: frozen, rebuilt, faults

The fourth, ``veneer_core`` with ``--release``, was ended by the kernel's
out-of-memory killer after its ``power`` check, with this run's detailed
routing beside it, so ``make release`` ended with status 2. ``make
release-core`` ran it again alone (11:53 to 12:23)::

    SIGNOFF PASS veneer_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``record`` passing 20 of 20 items in each configuration against the
rows of ``runs/signoff.csv``, and ``lock`` compared. ``make handoff
HANDOFF_IR= NUM_CORES=4`` (the IR reports of run core-w's ``make signoff``
as they stand) ran from 12:34:18 to 12:40:51 and wrote 26 files with their
manifest. It wrote the scan chain table anew from the final core, whose
chains hold 10,422 flops where the table committed before listed 10,414
and whose chain ends differ, so the
manifest's source reads ``71ce7aa-dirty``; the new table is committed with
this record.

7. CI
-----

``.ci/run`` in a fresh clone of commit e1152e8, under ``env -i`` with the
machine's ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` and an
empty ``HOME``, ended with status 0 (``ci: 9 passed, 0 failed``). The
commits after 9a3e808 change the tester-interval script, documents and run
records, none of which CI reads.

8. Not done
-----------

* ``make release`` and ``make handoff`` ran on run core-w's build folder,
  whose inputs section 2 compares with this run's, and not on this run's
  own; the core's release run was ended once by the out-of-memory killer
  and passed alone. Their checkout, commit 71ce7aa, differs from 9a3e808
  in the specification's section 6.1 alone, which no check reads.
* The port budgets were not set again from this run's mean arrivals, which
  are up to 0.10 ns earlier than run core-s's (2.956 ns from ``CLK``,
  3.010 to 3.145 ns from ``TEST_CLK``, slow); the port checks of both
  levels' sign-off and the flat timing pass with the budgets as they
  stand.
* Mutant 30 and the three older survivors (5, 8 and 21) are not caught by
  the bench; the window proof fails on mutant 30.
* The clear-arc target's left-out classes rest on the targets document,
  section 2.8, and not on a check of their own after a soft reset.
* The layout picture in ``runs/`` was drawn from run chip-w's chip, which
  this run repeats; it was not drawn again.
