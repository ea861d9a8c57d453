.. ------------------------------------------------------------------
.. core_closure_u.rst   Runs core-u and chip-u: release 1.1
.. ------------------------------------------------------------------

Runs core-u and chip-u: release 1.1
===================================

1. Run
------

Runs core-u and chip-u are one ``make signoff NUM_CORES=12`` in a fresh
clone of commit 860135f with an empty build folder, started at 05:52 UTC
and left alone while it ran, followed by ``make release NUM_CORES=12`` in
the same checkout. Nothing landed on main from the start of the first to
the end of the second. The thread count was 12 throughout.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Stage
     - Ended
     - Note
   * - Synthesis, floorplan, placement, clock tree
     - 06:02
     - 61,900 cells from synthesis
   * - Routed base
     - 06:30
     - flow timer on sign-off's parasitics: -0.37 ns setup, +0.01 ns hold
   * - ECO rounds one to four
     - 07:01, 07:35, 08:00, 08:30
     - at the start of rounds two to four: +0.05/+0.04, -0.03/+0.06,
       +0.10/+0.06 ns
   * - Tie-cell sharing (``eco5``), core views, chip to GDS
     - 08:42, 08:58, 09:06
     -
   * - Sign-off steps (``make signoff`` ends)
     - 10:36
     - every step with status 0
   * - ``make release``
     - 11:29
     - four ``--release`` runs side by side, each SIGNOFF PASS

The slack figures are the flow timer's at the start of each ECO round
(``eco*_edit`` logs), on sign-off's parasitics of the round before. Through
the routed base the run repeats run core-t (same flow, same thread count,
the same figures). ECO round one's clock slew step, with the bound of
0.18 ns at the slow corner (commit 7b7d168), sized three clock buffers up
where run core-t's bound of 0.21 ns sized one::

    eco: clock driver clkbuf_5_29__f_clk_group[1]_regs/X resized to sg13g2_buf_16 (slew 0.214 ns at a sink)
    eco: clock driver clkbuf_6_53_0_clk_group[3]_regs/X resized to sg13g2_buf_16 (slew 0.209 ns at a sink)
    eco: clock driver clkbuf_5_2__f_u_product_unit/clk_datapath/X resized to sg13g2_buf_16 (slew 0.184 ns at a sink)

2. Sign-off
-----------

``make signoff`` ran every sign-off configuration with ``--record`` and
ended with status 0; its status file lists eleven steps, each with 0::

    bist_netlist_sim 0, scan_shift_sim 0, chip_build 0, veneer_core 0,
    veneer_core_shift 0, chip_bist_sim 0, ir_reports 0, chip_scan_sim 0,
    veneer_chip_shift 0, veneer_chip 0, targets 0

with these verdicts::

    SIGNOFF PASS veneer_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS veneer_core_shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS veneer_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS veneer_chip_shift: 30 passed; not applicable: frozen, rebuilt, faults, record

``make release`` then ran the four configurations with ``--release``::

    SIGNOFF PASS veneer_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS veneer_core_shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS veneer_chip: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS veneer_chip_shift: 31 passed; not applicable: frozen, rebuilt, faults

with ``record`` passing 20 of 20 items in each against the rows that
``make signoff`` wrote, and ``lock`` compared. ``make release`` ended with
status 0 at 11:29.

The three points on which the candidate failed pass here. The core's
worst clock slew at the typical corner is 126.49 ps (at most 150 ps), at the
same flop ``u_product_unit/bank_active`` that read 153.26 ps on run core-t;
``clocks`` passes 25 of 25 items in both modes. The chip's ``crossings``
check, which reads the block from the merged typical view, passes in both
modes. Each configuration has its 18 rows in ``runs/signoff.csv``, written
by the ``--record`` runs of ``make signoff`` and compared by the release
runs.

3. Changes against release 1.0
------------------------------

Release 1.0 is commit 5c9b49c (runs core-r and chip-r). The changes below
landed on main after it; the records named give their own runs.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Change
     - Commits
   * - Insertion from every clock pad
     - Measured per pad, group, mode and corner, from the pad pin; a
       ``sg13g2_buf_16`` at the ``CLK`` and ``TEST_CLK`` pins and beside each
       group gate (``runs/clock_insertion.rst``)
     - bc66b43, 87d71b0, e6b1da6
   * - Flat annotation
     - Chip and core SPEF joined per boundary net; 0.1% bare at most, no
       bare clock net, count in every report
     - 201125f, 4fb0fef
   * - Shift workload
     - Chains loaded with random data before a power window of one more
       full load (``runs/shift_power_ir.rst``)
     - 4c56c7d
   * - Core IR feed points
     - 92 ``VDD`` and 98 ``VSS`` points where the chip's ring joins the
       core's straps
     - 4e859d4
   * - Views per corner and mode
     - Six Liberty views from sign-off's SPEF and SDCs, each in a session
       of its own; the chip times each mode through its own views
       (``runs/core_views.rst``); a typical view merged from the func and
       shift views for the chip's structural checks
     - d26bff3, af3c9de, 3c114f5
   * - Port budgets
     - Derived from the measured mean arrival at both corners, from run
       core-s's routed base
     - 77b5b3f, b1b69a5
   * - ECO steps
     - Limit step passes over a pin it cannot size; failed hold repair
       stops the stage; Metal2 notch rule in place of the hand list; power
       recovery gives back cells that it pushed over a limit;
       ``repair_design`` frees the scan-out buffers; clock slew bound
       0.18 ns at the slow corner (``runs/eco_steps.rst``)
     - 8ae905e, 83d6b3b, b80aa43, 1dd4def, 7b7d168
   * - ``make signoff`` and ``make release``
     - A sign-off step passes only on ``SIGNOFF PASS``; the shift
       configurations run in full and with ``--record``; ``make release``
       runs all four configurations and checks each verdict
     - 9995745, 7b7d168
   * - Chip shift mode
     - ``RST_N`` held high, as in the core's shift mode
     - 59b02e0

The release 1.1 candidate, runs core-t and chip-t (commit 4a1ded8,
``runs/core_closure_t.rst``), failed on one flop's clock slew, the chip's
crossings check in shift mode and the shift configurations' record rows;
commits 7b7d168 and 3c114f5 are its fixes, and this run is the first clean
run with them.

4. Figures before and after
---------------------------

Figures of release 1.1 from this run's sign-off reports and the project's
scripts in ``make signoff``, against release 1.0 (runs core-r and chip-r,
``runs/core_closure_r.rst``, with the release 1.0 figures that later
scripts measured on its databases where so marked).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1 (core-u/chip-u)
   * - Setup, func slow; shift slow (core sign-off)
     - +0.104 ns; +1.850 ns
     - +0.104 ns; +1.977 ns
   * - Hold, func fast; shift fast (core sign-off)
     - +0.060 ns; +0.060 ns
     - +0.060 ns; +0.066 ns
   * - Worst clock slew, typical (core sign-off)
     - within 150 ps
     - 126.49 ps
   * - Insertion from ``CLK``; from ``TEST_CLK`` (slow, chip flat, from the pad pin)
     - 3.582 ns; 3.875 ns (later scripts, commit e6b1da6)
     - 3.259 ns; 3.273 ns
   * - Skew in the shift groups, slow
     - 0.350, 0.526, 0.362, 0.384 ns
     - 0.339, 0.493, 0.379, 0.350 ns
   * - Flat chip timing, slow: func setup, shift setup; fast: hold
     - +0.104, +0.153 ns; +0.060 ns (later scripts, commit af3c9de)
     - +0.104, +1.977 ns; +0.060 ns
   * - Chip slack through the core's views (chip sign-off)
     - +1.717 ns setup, +0.545 ns hold (one view)
     - +1.336 ns setup, +0.546 ns hold (per-mode views)
   * - Power, core func; core shift (typical)
     - 44.19 mW; 38.96 mW (400-edge shift window)
     - 44.32 mW; 44.10 mW (full chain loads)
   * - Power, chip shift; chip func (core counted as one load)
     - 44.23 mW, core at a fixed 44.12 mW; func not given here
     - 44.40 mW; 44.67 mW, core at its own run's power
   * - IR of the core alone, worst rail (core sign-off, func; shift)
     - 0.145%; 0.043% (straps fed along their length)
     - 0.233%; 0.122% (fed at the ring's joins)
   * - IR at 1.25 times power, core and chip combined
     - func 0.217% VDD, shift 0.105% VDD (straps fed along their length;
       0.334% and 0.211% fed at the ring's joins, commit 4e859d4)
     - func 0.327% (VDD and VSS), shift 0.212% VDD
   * - Hold buffers; utilisation over the core less the keep-out
     - 0.85% (704 cells); 52.78%
     - 0.87% (719 cells); 52.80%
   * - Placed cells (core)
     - 71,119
     - 71,098
   * - Bench, coverage, mutants (core)
     - 18 of 18; 98.65%, 98.77%; 90%, 95%
     - 18 of 18; 98.65%, 98.77%; 90% (27 of 30), 95% (19 of 20)
   * - Gate simulation; netlist against the RTL
     - 24 of 24; 10,556 registers
     - 24 of 24 at both levels; 10,556 of 10,556 registers
   * - Scan and BIST simulations, core and chip
     - pass
     - pass (11,225 bits and 10,414 positions at the core; 32,864 bits
       through the chip's pads, capture changed 2,115 flops; 8 of 8
       faults at both levels)

The chip's slack through the views is lower than release 1.0's because the
chip times each mode through its own views (``runs/core_views.rst``); flat
timing of the chip with the core is the figure for the chip's paths.

5. Port budgets against this run's arrivals
-------------------------------------------

The core's port budgets come from run core-s's routed base (integration
notes, section 2). This run's mean arrivals from the pad, timed flat at the
slow corner by ``scripts/targets`` in ``make signoff``
(``mean_arrivals.txt``), against those of the budgets:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock
     - *P* slow, budgets (ns)
     - *P* slow, core-u (ns)
   * - ``core_clk`` from ``CLK``
     - 3.037
     - 3.106
   * - ``samp_clk`` from ``SAMP_CLK``
     - 1.059
     - 1.057
   * - ``spi_clk`` from ``SPI_SCK``
     - 1.620
     - 1.645
   * - ``shift_clk0`` to ``shift_clk3`` from ``TEST_CLK``
     - 3.061 to 3.160
     - 3.032 to 3.224

These are within 0.002 ns of run core-t's.

The core's slack at its ports on this run was read in OpenROAD's timer on
the final core (``eco5/6_final.odb``) with sign-off's libraries, SPEF and
SDC of each mode and corner, every net annotated (no SPEF net or instance
unmatched):

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Ports
     - Check, mode, corner
     - Worst slack (ns)
   * - ``IRQ``, ``TPULSE``
     - setup, func, slow
     - 1.220, 1.469
   * - ``SCAN_OUT``
     - setup, shift, slow
     - 12.956
   * - ``SCAN_OUT``
     - hold, func, slow; fast
     - 0.512; 0.195
   * - Functional inputs (worst endpoint: a reset pin of the SPI shift
       register)
     - hold and removal, func, fast
     - 0.065
   * - ``SCAN_IN``
     - hold, shift, fast
     - 0.287

An output budget grows with *P*, so with this run's arrivals the
``IRQ``/``TPULSE`` and ``SCAN_OUT`` output delays would be up to 0.069 ns
larger than the constraints hold, and an input minimum up to as much
smaller. The slack above is larger at each of those ports; at the inputs'
hold the SPI clock's arrival moved by 0.025 ns against 0.065 ns of slack.
The budgets stay as derived from run core-s's base.

**Correction to run core-t's record.** The port slack of run core-t
(``runs/core_closure_t.rst``, section 4) was read on sign-off's copy of the
layout, on which the timer matched no SPEF entry for many nets and
instances of the gated clock trees (1,001 warnings STA-1648 and STA-1650
in each of the four logs), so those trees were timed without their
parasitics. Read again as above on run core-t's
``eco5/6_final.odb``, with no unmatched name, its figures are 1.219 and
1.471 ns (``IRQ``, ``TPULSE``), 12.956 ns (``SCAN_OUT`` setup), 0.502 and
0.193 ns (``SCAN_OUT`` hold, slow and fast) and 0.066 ns (inputs), against
1.102, 1.354, 12.836, 0.612 and 0.066 ns as recorded there; its conclusion
stands.

6. Hand-off and what is not done
--------------------------------

``make handoff HANDOFF_IR= NUM_CORES=4`` ran on this build after ``make
release`` (the IR reports of ``make signoff`` taken as they stand), 11:36
to 11:42, and wrote 26 files with their manifest. The checkout then held
the three files that the run had written in ``runs/``, so the manifest's
source reads ``860135f-dirty``.

* The ECO's clock slew bound of 0.18 ns at the slow corner rests on one
  pin's ratio of typical to slow slew (0.73 on run core-t); the flow does
  not time the typical corner itself. On this run the worst clock pin reads
  126.49 ps at the typical corner in sign-off.
* ``make handoff`` ships the six views per mode and corner, not the merged
  typical view that the chip's sign-off reads; that view is made from the
  two shipped typical views by ``flow/scripts/merge_views.py``.
* The port budgets stay as derived from run core-s's routed base (section
  5).
* The weaknesses listed in the README's open items stand.
