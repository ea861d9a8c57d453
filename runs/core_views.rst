.. ------------------------------------------------------------------
.. core_views.rst   Core views per mode, chip timing through them
.. ------------------------------------------------------------------

Core views per mode and corner, on runs core-r and chip-r
=========================================================

1. Cause and fix
----------------

Run core-r's Liberty views of the core were written from the flow's own
extraction (``6_final.spef``, nominal RC) and from the functional SDC with
``TEST_MODE`` and ``SCAN_EN`` free and a ``test_clk`` added. Sign-off
extracts afresh, with the capacitance scaled by 1.12 at the slow corner and
0.88 at the fast one, and holds the test controls in each mode. The chip
was therefore timed through views that matched neither the core's signed-off
parasitics nor its modes.

``flow/scripts/write_abstract.tcl`` now writes six views
(``veneer_core_MODE_CORNER.lib``), each in an openroad session of its own
with one corner loaded. Each session reads sign-off's SPEF of its corner,
fails when more than 0.5% of the loaded nets stay without parasitics, and
reads the mode's sign-off SDC with the test controls held and the
``set_driving_cell`` lines taken out. ``make abstract`` first runs
``signoff run signoff/veneer_core.toml --only parasitics --out
build/signoff/veneer_core_final`` on the final core, because the chip's
build takes the views before the core's full sign-off run ends.

The first shift views held a single arc, the ``TEST_CLK`` clock tree.
``write_timing_model`` makes its check and clock-to-output arcs only on the
pins of the capturing or launching clock, and the four group clocks of
``constraints/veneer_core_shift.sdc`` are generated at the group gates inside
the block. The shift session therefore deletes them and generates them again
at ``TEST_CLK``, as ``constraints/veneer_chip_shift.sdc`` does at the core's
pin, and each group gate stops ``test_clk`` and the other three group clocks.
The shift views then carry setup and hold on every ``SCAN_IN`` and arcs to
every ``SCAN_OUT`` and host output. They carry no clock tree arc on
``TEST_CLK``, whose insertion the check and output arcs hold instead. The
functional views have arcs to every output, ``SCAN_OUT`` on ``CLK`` among
them, and none from ``SCAN_IN``, ``TEST_CLK``, ``TEST_MODE`` or ``SCAN_EN``.

signoff chooses a macro's Liberty by role or by corner name, not by mode,
and a mode may name its own corners. ``signoff/veneer_chip.toml`` therefore
times the functional mode at the kit's three corners with the functional
views, and the shift mode at three corners ``shift_slow_1p08V_125C``,
``shift_typ_1p20V_25C`` and ``shift_fast_1p32V_m40C``, which read the shift
views and the same cell, pad and SRAM Liberty and RC as the kit's corners.

2. Runs
-------

All runs are on commit d26bff3 or its successors with the same scripts, on
run core-r's final core (``eco5/6_final.odb``) and on run chip-r's database
and sign-off folder. The views were first written through the flow's ``run``
target from the SPEF of run core-r's full sign-off, 2 to 5 minutes each on
one thread. The new step ``signoff run signoff/veneer_core.toml --only
parasitics`` then took 6 min 19 s on two threads and wrote SPEF equal to
that of run core-r but for the date line. ``make -o final -o
build/signoff/veneer_core_final/parasitics/slow_1p08V_125C.spef abstract
NUM_CORES=1`` wrote all six views and the LEF from it in 15 min 38 s, each
byte for byte the same as the first. The session on a bad input, a copy of the
slow SPEF cut after its first 1,000 nets, stopped without writing a view::

    annotation: 69156 of 70162 loaded nets without parasitics (98.57%, at most 0.50%; 70053 drivers listed), 0 partially, FAIL

On the real SPEF every view read::

    annotation: 0 of 70162 loaded nets without parasitics (0.00%, at most 0.50%; 893 drivers listed), 0 partially, PASS

The 893 drivers listed are the clock tree's load cells, whose outputs are
unconnected.

The chip's sign-off with ``--only timing`` through the views failed one
check::

    FAIL  exceptions   2 of 3 items passed, 3 s
            fail paths: 3 of 17 exceptions match no path in any mode: set_false_path at
            constraints/veneer_chip_func.sdc:82, set_false_path at constraints/veneer_chip_func.sdc:93,
            set_false_path at constraints/veneer_chip_shift.sdc:104

Those three false paths were written for views with free test controls.
The functional views have no arc from ``SCAN_IN`` and none from ``CLK`` to
``SPI_MISO``, and the shift views none from the sample and host inputs.
The constraints are not changed here. With the three lines and their
comments taken out of scratch copies of the chip's SDC, the same run passed
every timing check with the same slack. Flat timing reads the same chip SDC
and was not run with those copies, so the lines may have to move to
``scripts/targets/flat_func.sdc`` and ``flat_shift.sdc``. Every other check
passed: ``parasitics`` 6 of 6, ``slack`` 24 of 24, ``corners`` 15 of 15,
``clocks``, ``constrained``, ``electrical`` and ``sdc``. The layout checks
and ``levels`` of the chip's configuration passed as well, and the shift
workload's ``power`` and ``ir`` on ``signoff/veneer_chip_shift.toml``.

The chip's early run of CI (``--early`` on run chip-r's synthesised netlist)
through the six views of run core-r's globally placed core, written with
placement estimates as ``make abstract-early`` writes them, fails on the
same three exceptions and passes ``sdc`` and ``constrained``. A missing view
stops it (``there is no file build/early/veneer_core_shift_fast.lib``).

``make handoff`` on the same databases, with the IR reports of run chip-r
as they stand (``HANDOFF_IR`` empty), wrote the six views as
``veneer_core_func_slow_1p08V_125C.lib`` and so on, and the chip's SDC of
each mode was written and read back through that mode's views without a
warning: 26 files, 671.9 MB, in 5 min 50 s.

3. Slack through the views and flat
-----------------------------------

The chip's worst slack through the views is compared below with flat
timing of the chip and core, loaded as ``scripts/targets/flat_load.tcl``
loads them (sign-off's SPEF of both levels, the chip's SDC and the flat-only
exceptions) with a typical corner added. The flat figures count only the
paths that the views model, from the chip's data inputs and to its outputs,
and were taken by a script in the build folder that is not committed. The flat run of runs
core-r and chip-r (``run_targets.sh --only flat``) reads +0.104 and +0.153 ns
setup and +0.060 ns hold, all inside the core, which no view models.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 14 12 14 14 12

   * - Mode
     - Corner
     - Setup, views (ns)
     - Setup, flat (ns)
     - Difference (ns)
     - Hold, views (ns)
     - Hold, flat (ns)
     - Difference (ns)
   * - func
     - slow
     - +1.437
     - +1.933
     - -0.496
     - +0.537
     - +0.531
     - +0.006
   * - func
     - typical
     - +5.150
     - +4.743
     - +0.407
     - +0.692
     - +0.686
     - +0.006
   * - func
     - fast
     - +6.001
     - +5.732
     - +0.269
     - +0.522
     - +0.488
     - +0.034
   * - shift
     - slow
     - +5.871
     - +0.153
     - +5.718
     - +5.863
     - +5.066
     - +0.797
   * - shift
     - typical
     - +6.408
     - +3.052
     - +3.356
     - +3.719
     - +3.203
     - +0.516
   * - shift
     - fast
     - +6.718
     - +4.709
     - +2.009
     - +2.592
     - +2.228
     - +0.364

The differences over 20 ps have four causes.

* Flat timing leaves the core's side of every net from a pad into the core
  without parasitics (44 partially annotated drivers, every input pad's
  ``p2c`` among them). The views carry that wire, 0.190 pF on ``CLK`` at the
  slow corner. Through the views ``CLK`` reaches the core 0.24 ns later and
  the arc from ``CLK`` to ``IRQ`` is 0.16 ns longer, so the functional slow
  setup, on ``IRQ``, reads 0.50 ns worse. The scan outputs read 0.09 to
  0.24 ns worse for the same reason.
* The chip bounds ``RST_N`` with ``set_max_delay 7.30 -ignore_clock_latency``.
  A view's recovery arc has the core's clock insertion folded into its
  margin, which that bound cannot take out, so ``RST_N`` reads 0.27 to
  0.63 ns better through the functional views.
* The core's shift SDC holds ``RST_N`` high, so the shift views have no arc
  from it, and the chip's bound ends at the core's pin. Flat timing, without
  that case analysis, times ``RST_N`` through the test bypass to every flop,
  +0.153 ns at the slow corner. That path is the shift mode's worst setup
  flat, and it never switches while the tester holds ``RST_N`` high.
* ``write_timing_model`` sets the SDC's derates aside, and the chip derates a
  macro's delay arcs but not its check arcs. A scan input's hold margin
  therefore misses the 5% early derate on its chain of hold buffers (7.8 ns
  on ``SCAN_IN[8]`` at the slow corner) and the 5% late derate on the
  capture clock, about 0.57 ns of the 0.96 ns by which ``SCAN_IN[8]`` reads
  better through the shift views (+6.024 ns against +5.066 ns flat). The
  rest of that difference was not broken down. The functional fast hold on
  ``SPI_MOSI`` differs by 34 ps for the same two reasons.

Against run chip-r's sign-off, through the views of the flow's extraction
with free test controls, the chip's slack moved as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - Mode
     - Corner
     - Setup, run chip-r (ns)
     - Setup, now (ns)
     - Hold, run chip-r (ns)
     - Hold, now (ns)
   * - func
     - slow
     - +1.717
     - +1.437
     - +0.550
     - +0.537
   * - func
     - typical
     - +4.285
     - +5.150
     - +0.692
     - +0.692
   * - func
     - fast
     - +5.355
     - +6.001
     - +0.545
     - +0.522
   * - shift
     - slow
     - +2.875
     - +5.871
     - +5.968
     - +5.863
   * - shift
     - typical
     - +4.601
     - +6.408
     - +3.719
     - +3.719
   * - shift
     - fast
     - +5.552
     - +6.718
     - +2.548
     - +2.592

4. Not run or not checked
-------------------------

``make abstract`` ran with the final core and the new step's SPEF taken
as they stood (``-o``), and ``make signoff`` was not run. The chip's full
sign-off was not run, so ``drc``, ``lvs``, the function checks and
``record`` were not judged with the views. The chip's recorded figures will
move (``setup_slack_ns`` from 1.717 to 1.437 ns), so ``record`` fails until
``make signoff`` records them again. The chip's
runs of ``make signoff`` and of CI will fail ``exceptions`` until the three
false paths above go. The chip flow was not run on the functional typical
view.
