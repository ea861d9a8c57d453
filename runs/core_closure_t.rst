.. ------------------------------------------------------------------
.. core_closure_t.rst   Runs core-t and chip-t: release 1.1 candidate
.. ------------------------------------------------------------------

Runs core-t and chip-t: the release 1.1 candidate
=================================================

1. Run
------

Runs core-t and chip-t are one ``make signoff NUM_CORES=12`` in a fresh
clone of commit 4a1ded8 (the changes against release 1.0 are listed in
``runs/core_closure_s.rst``, section 1), with an empty build folder, started
at 00:45 and left alone while it ran. ``make release`` was to follow. The
run ended at 04:58 with status 2: three sign-off configurations failed on
one check each, and one on a missing record row (section 2). The release
runs that followed were stopped, since they could not pass. Release 1.1 is
therefore not declared from this run.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Stage
     - Ended
     - Note
   * - Synthesis, floorplan, placement, clock tree
     - 00:56
     - 61,900 cells from synthesis
   * - Routed base
     - 01:26
     - flow timer on sign-off's parasitics: -0.37 ns setup, +0.01 ns hold
   * - ECO rounds one to four
     - 02:03, 02:31, 02:52, 03:13
     - at the start of rounds two to four: +0.04/+0.04, 0.00/+0.07,
       +0.10/+0.07 ns
   * - Tie-cell sharing (``eco5``), core views, chip to GDS
     - 03:23, 03:26, 03:34
     -
   * - Sign-off steps
     - 04:58
     - every project step with status 0

Run core-s, a build of the same flow with older budgets, had -0.24/+0.01 ns
at its base and +0.06/+0.06 ns after round three.

2. Sign-off
-----------

The core's run ends::

    FAIL  clocks       23 of 25 items passed, 1084 s
            fail slew/func/typ_1p20V_25C: 153.26 ps (at most 150), u_product_unit/bank_active$_DFFE_PN0P_/CLK; 1 of 10416 pins over
            fail slew/shift/typ_1p20V_25C: 153.26 ps (at most 150), u_product_unit/bank_active$_DFFE_PN0P_/CLK; 1 of 10416 pins over
    SIGNOFF FAIL veneer_core (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

and the chip's::

    ERROR crossings    2 of 3 items passed, 7 s
            error run: mode shift: no clock of the SDC reaches a register
    FAIL  levels       0 of 1 items passed, 0 s
            fail veneer_core: build/signoff/veneer_core/report.json says FAIL
    SIGNOFF FAIL veneer_chip (not signed off): 28 passed; failed: crossings, levels; ...

The shift configurations failed the same checks and ``record`` as well::

    error run: runs/signoff.csv has no row for veneer_core_shift: run once with --record, and commit it

Every other check passed at both levels, among them slack, electrical,
DRC, LVS, routing, power, IR, bench, gatesim, mutants and ``rtl``.

**Clock slew.** The tree builder hung the flop ``bank_active`` directly on
the level-6 buffer ``clkbuf_6_53_0_clk_group[3]_regs``, 171 um away, at
clock tree synthesis (the flop sits where placement left it in every later
stage). The ECO's clock slew step sizes a clock buffer up when a sink reads
more than ``ECO_CLOCK_SLEW`` at the slow corner on sign-off's parasitics.
Read with sign-off's own timer, libraries and SPEF, the pin had 0.209 ns at
the slow corner and 153 ps at the typical one (ratio 0.73), and the bound
was 0.21 ns. On run core-r the same buffer drove the same flop; its sink read
0.234 ns there, so the step made it a ``sg13g2_buf_16`` and the run passed.
150 ps at the typical corner is about 0.204 ns at the slow one, so the bound
let the pin through. Commit 7b7d168 sets it to 0.18 ns. On this core the
next worst clock pin read 0.140 ns at the slow corner in sign-off's timer.

A trial ECO round on run core-t's final core with that bound (variant
``eco6t``, eight threads, a scratch stage not in the Makefile) sized two
clock buffers up::

    eco: clock driver clkbuf_6_53_0_clk_group[3]_regs/X resized to sg13g2_buf_16 (slew 0.209 ns at a sink)
    eco: clock driver clkbuf_5_2__f_u_product_unit/clk_datapath/X resized to sg13g2_buf_16 (slew 0.195 ns at a sink)

with +0.10 ns setup and +0.07 ns hold in the flow's timer after the round.
Sign-off on that database (``signoff run signoff/veneer_core.toml -D
variant=eco6t --only parasitics,clocks,slack``) passed all three::

    PASS  slack        36 of 36 items passed, 299 s
    PASS  clocks       25 of 25 items passed, 529 s
    slew/func/typ_1p20V_25C: 126.58 ps (at most 150), u_product_unit/bank_active$_DFFE_PN0P_/CLK; 0 of 10416 pins over

with setup +0.105 ns and hold +0.066 ns, as on the candidate.

**Chip crossings.** Sign-off reads a block's cell for its structural checks
(``crossings``, ``structure``) from the typical corner's Liberty alone, in
every mode, and counts as its clock pins the pins that its setup, hold and
clock-to-output arcs relate to. Since commit d26bff3 that corner's view is
the func view, whose only clocks are ``CLK``, ``SAMP_CLK`` and ``SPI_SCK``;
in shift mode those are held at 0, so no clock of the chip's shift SDC
reaches a register. Release 1.0's single view had arcs from ``TEST_CLK``.

Commit 3c114f5 merges the func and shift views of the typical corner into
``veneer_core_typ.lib`` (``flow/scripts/merge_views.py``), which the chip's
sign-off reads at that corner; the func views also name ``TEST_CLK`` a
clock pin, with the test clock propagated, which leaves every arc as it
was (the func slow view differs from run core-t's by that one line). The
chip's func SDC holds ``TEST_CLK`` at 0, so the shift arcs time nothing in
func mode. Two ``[[crossing]]`` entries (scan inputs in func mode,
functional inputs in shift mode) covered arcs of the single view only; with
the merged view they matched no crossing and failed as unused, and are
gone. With the new views of run core-t's core, the chip's run of
``--only crossings,slack,clocks,sdc,constrained,exceptions,electrical,corners,structure,equiv``
passed all ten (setup +1.3345 ns, hold +0.5463 ns, as before), and
``--only power,ir,macros,design`` passed power, macros and design. The
merge script stops with an error on a shift view with a pin that the func
view lacks and on a view cut short (both seen).

**Record.** ``make signoff`` ran the shift configurations in full since
commit 9995745, but without ``--record``, so their ``record`` check found no
row. Commit 7b7d168 records them, and ``make release`` runs all four
configurations with ``--release``.

3. Figures
----------

Figures of the candidate from sign-off and the project's scripts, against
release 1.0 (runs core-r and chip-r). They are not release figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Run core-t/chip-t
   * - Setup, func slow; shift slow (core)
     - +0.104 ns; +1.850 ns
     - +0.105 ns; +2.115 ns
   * - Hold, func fast; shift fast (core)
     - +0.060 ns; +0.060 ns
     - +0.066 ns; +0.066 ns
   * - Insertion from ``CLK``; from ``TEST_CLK`` (slow, chip flat, from the pad pin)
     - 3.582 ns; 3.875 ns
     - 3.253 ns; 3.267 ns
   * - Skew in the shift groups, slow
     - 0.350, 0.526, 0.362, 0.384 ns
     - 0.339, 0.493, 0.379, 0.347 ns
   * - Flat chip timing, slow: func setup, shift setup; fast: hold
     - +0.104, +0.153 ns; +0.060 ns
     - +0.105, +2.115 ns; +0.066 ns
   * - Chip slack through the core's views
     - +1.717 ns setup, +0.545 ns hold
     - +1.335 ns setup, +0.546 ns hold
   * - Power, core func; core shift (typical)
     - 44.19 mW; 38.96 mW (short shift window)
     - 44.30 mW; 44.10 mW (full chain loads)
   * - IR at 1.25 times power, core and chip combined
     - func 0.217% VDD, shift 0.105% VDD (core straps fed along their length)
     - func 0.324% VSS, shift 0.212% VDD (core fed at the ring's joins)
   * - Hold buffers; utilisation
     - 0.85%; 52.78%
     - 0.87% (719 cells); 52.80%
   * - Placed cells
     - 71,119
     - 71,103
   * - Scan and BIST simulations, core and chip
     - pass
     - pass (11,225 bits, 10,414 positions; 8 of 8 faults at both levels)

The chip's slack through the views is lower than release 1.0's because the
chip now times each mode through its own views (``runs/core_views.rst``).

4. Port budgets against the candidate's arrivals
------------------------------------------------

The budgets in the constraints come from run core-s's routed base
(integration notes, section 2). The candidate's mean arrivals from the pad,
timed flat at the slow corner, are later by up to 0.07 ns:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock
     - *P* slow, budgets (ns)
     - *P* slow, core-t (ns)
   * - ``core_clk`` from ``CLK``
     - 3.037
     - 3.106
   * - ``samp_clk`` from ``SAMP_CLK``
     - 1.059
     - 1.057
   * - ``spi_clk`` from ``SPI_SCK``
     - 1.620
     - 1.643
   * - ``shift_clk0`` to ``shift_clk3`` from ``TEST_CLK``
     - 3.061 to 3.160
     - 3.032 to 3.223

An output budget grows with *P*, so with core-t's arrivals the
``IRQ``/``TPULSE`` and ``SCAN_OUT`` output delays would be up to about
0.07 ns larger than the constraints hold, and an input minimum smaller by as
much. The core's slack at those ports on run core-t, read in OpenROAD's
timer with sign-off's libraries, SPEF and SDC of each mode and corner, is
larger than that:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Ports
     - Check, mode, corner
     - Worst slack (ns)
   * - ``IRQ``, ``TPULSE``
     - setup, func, slow
     - 1.102, 1.354
   * - ``SCAN_OUT``
     - setup, shift, slow
     - 12.836
   * - ``SCAN_OUT``
     - hold, func, slow
     - 0.612
   * - Inputs (worst endpoint: a reset pin of the SPI shift register)
     - hold and removal, func, fast
     - 0.066

The SPI clock's arrival moved by 0.023 ns, less than the 0.066 ns left at
its inputs. The budgets stay as derived from run core-s's base.

The port slack above was read on sign-off's copy of the layout, on which
the gated clock trees' parasitics went unmatched; read again on the final
core's database, the figures differ by up to 0.12 ns and the conclusion
stands (``runs/core_closure_u.rst``, section 5).

5. Bad-input runs of the netlist simulations at ``-O0``
-----------------------------------------------------

The bad-input runs of release 1.0 used the ``-Os`` build for the core's
scan and BIST simulations and the chip's BIST simulation. They were run
again with the scripts of commit 4a1ded8 (``-O0`` build) on run core-r and
chip-r netlists, beside run core-t:

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Script
     - Bad input
     - Result
   * - ``scan_shift_sim.sh``
     - ``--swap 0,1``
     - ``SCAN SHIFT FAIL: 964 bit errors, 0 probe errors, 0 wrong gate edges``
   * - ``bist_netlist_sim.sh``
     - fault in history SRAM 0, ``--expect`` history SRAM 1
     - ``BIST NETLIST FAIL: 1 of 2 runs failed`` (fail bits 00000001,
       expected 00000010)
   * - ``chip_bist_sim.sh``
     - fault in product bank 1, ``--expect`` product bank 0
     - ``CHIP BIST FAIL: 2 of 2 runs failed`` (fail bits 10000000, expected
       01000000)

6. Not done
-----------

* Release 1.1 is not declared: the candidate failed sign-off at both levels
  (section 2). Its fixes (commits 7b7d168, 3c114f5) need one more clean
  ``make signoff`` and ``make release``, started at the beginning of a
  session.
* The ECO round ``eco6t`` is a trial on the candidate's database, not a
  stage of the flow.
* The bound of 0.18 ns rests on one pin's ratio of typical to slow slew
  (0.73); the flow does not time the typical corner itself.
* The merged typical view is not shipped by ``make handoff``; it is made
  from the two shipped typical views by ``flow/scripts/merge_views.py``.
