.. ------------------------------------------------------------------
.. core_closure_z.rst   Runs core-z and chip-z: SRAM output buffers
.. ------------------------------------------------------------------

Runs core-z and chip-z: buffers after SRAM outputs near their load limit
========================================================================

1. Cause
--------

Run core-y's core sign-off failed its capacitance limit at one pin in
both configurations: ``g_history[1]``'s SRAM output ``A_DOUT[1]`` drove
64.86 fF against 64 fF at the slow corner, through about 250 um of wire
to its one load, the scan flop ``rdata[1]`` of the same wrapper.

The ECO logs of run core-y show the pin over its limit from round two on
(``65.0 fF against 64.0`` in rounds three and four), each time passed
over by ``limit_drivers.tcl`` because an SRAM output cannot be sized.
``eco_edit.tcl`` buffers the drivers on its list of pins over a limit,
but that list comes from ``report_check_types -violators``. Round
three's database, loaded in OpenROAD 26Q2 with sign-off's parasitics of
that round, gave with ``-violators`` no max_capacitance pin at all, with
two digits or four, while the plain report listed ``A_DOUT[1]`` at
0.0650 pF against 0.0640 pF, ``(VIOLATED)``. So no round ever buffered it.

2. Fix
------

Commit 532bcbc. The last ECO round (``eco_ties.tcl``, variant ``eco5``)
now reads sign-off's own parasitics of round four (a new ``--only
parasitics`` run, ``build/signoff/veneer_core_eco4``), takes the timer's
worst max_capacitance pins with four digits, and puts an ``sg13g2_buf_4``
after each output of a hardened block whose slack is under 5% of its
limit (``ECO_MACRO_CAP_MARGIN``), legalised with every other cell held
(``flow/scripts/macro_output_buffers.tcl``). The SRAM pin then drives
the buffer alone; both nets are routed with the round's tie and diode
nets. A report line that cannot be read, or a list of 400 pins that ends
inside the margin, stops the round. ``eco_edit.tcl`` and
``limit_drivers.tcl`` still read ``-violators`` (see section 6).

The round printed::

    eco_ties: 4 SRAM output pins within 5.0% of their load limit
    macro_output_buffers: g_history[1].u_hist_port/u_sram/u_macro/A_DOUT[1] at 0.0650 pF against 0.0640 pF: eco_macro_buffer_0 (sg13g2_buf_4)
    macro_output_buffers: g_history[0].u_hist_port/u_sram/u_macro/A_DOUT[20] at 0.0623 pF against 0.0640 pF: eco_macro_buffer_1 (sg13g2_buf_4)
    macro_output_buffers: g_history[5].u_hist_port/u_sram/u_macro/A_DOUT[3] at 0.0617 pF against 0.0640 pF: eco_macro_buffer_2 (sg13g2_buf_4)
    macro_output_buffers: g_history[0].u_hist_port/u_sram/u_macro/A_DOUT[15] at 0.0610 pF against 0.0640 pF: eco_macro_buffer_3 (sg13g2_buf_4)
    eco_ties: eco_macro_buffer_0 at (501.1, 147.4) um
    eco_ties: 1386 sg13g2_tiehi cells before, 285 after; 1101 removed (7990.6 um2), 1101 loads moved, 264 nets to route again
    eco_ties: 25 diodes added (0 block pins, 0 loads, 25 SRAM inputs); 818 input points, nearest diode at most 62.0 um away, 0 without one
    unrouted: none

3. Run
------

``make signoff NUM_CORES=12`` in a fresh clone of 532bcbc at the same
path as run core-y's, with run core-y's build folder linked in. The
build's record of source contents gave each unchanged file its date
back, so ORFS found synthesis to the routed base up to date (it merged
the base GDS again, 11 s) and ECO rounds one to four stood; the run
started at the new parasitics run of round four. Run core-y's rounds
were made by the same scripts as at 532bcbc, except the two files of
the fix, so the result is what an empty build folder gives up to round
four, where run core-y's record shows the same flow. The clone was at a
local commit of the same content until 15:55 UTC and at 532bcbc from
then, before any step that reads the commit.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Stage
     - Ended (UTC)
     - Note
   * - Sign-off parasitics of round four
     - 15:26
     -
   * - Last ECO round (ties, diodes, SRAM output buffers) and its views
     - 15:44
     - 0 DRC; antenna check of the router clean
   * - Sign-off parasitics of the final core, core views
     - 15:59
     -
   * - Core antenna deck, core sign-off in both configurations
     - 17:09
     - no marker; SIGNOFF PASS, 29 passed, in both
   * - Chip build (beside the core's steps)
     - 16:07
     -
   * - Chip sign-off in both configurations
     - 17:44
     - SIGNOFF PASS, 30 passed, in both
   * - Chip antenna deck
     - 17:55
     - no marker
   * - Targets
     - 18:14
     - ``targets: PASS``; ``make signoff`` ended with status 0

4. Results
----------

Core sign-off::

    SIGNOFF PASS veneer_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS veneer_core_shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    capacitance/func/slow_1p08V_125C: 0 pins over; worst g_history[4].u_hist_port/u_sram/rdata[8]$_DFF_PN0_/Q 297.9 fF (at most 300)
    capacitance/func/typ_1p20V_25C: 0 pins over; worst g_history[3].u_hist_port/u_sram/u_macro/A_DOUT[2] 53.89 fF (at most 64)

The strict antenna deck found no marker on the final core's GDS::

    PASS antenna_gds: no marker

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (core sign-off)
     - Run core-y
     - Run core-z
   * - Verdict, both configurations
     - SIGNOFF FAIL (electrical)
     - SIGNOFF PASS, 29 checks
   * - Setup, worst: func slow; shift slow
     - +0.095 ns; not read
     - +0.095 ns; +1.864 ns
   * - Hold, worst: func fast; shift fast
     - +0.031 ns; not read
     - +0.031 ns; +0.072 ns
   * - Power, func and shift (typical)
     - 43.78 and 43.99 mW
     - 43.78 and 43.99 mW
   * - Cell area
     - 1,345,060 um2
     - 1,345,120 um2
   * - IR drop, func: VSS, VDD; shift: VSS, VDD
     - not read
     - 0.213%, 0.199%; 0.124%, 0.125%
   * - Bench, coverage, mutants
     - 18 of 18; 3 of 3; 26 of 30, 20 of 20
     - 18 of 18; lines 98.659%, branches 98.652%; 26 of 30 (survivors 5,
       8, 21, 30), 20 of 20
   * - Gate simulation, LVS, DRC
     - 24 of 24; 11 of 11; 3 of 3
     - 24 of 24; 11 of 11; 3 of 3
   * - Pins over the capacitance limit
     - 1 (64.86 fF, 64 fF)
     - none

The scan shift simulation, the BIST netlist simulation and the soft-reset
proof ended with status 0 on this core.

Chip sign-off and the chip's steps::

    SIGNOFF PASS veneer_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS veneer_chip_shift: 30 passed; not applicable: frozen, rebuilt, faults, record
    antenna_gds: .../veneer_chip/base/6_4_fill.gds (veneer_chip), 0 markers
    CHIP SCAN SHIFT PASS: ... 32856 bits compared, 10422 flop positions probed, group 0 first after each SCAN_EN rise
    CHIP BIST PASS: ... 8 of 8 injected faults flagged alone, DONE 2620 core cycles after START
    ir func  PASS  VDD 0.309 %  VSS 0.301 %  limit 2.00 %  (worst VDD, 15.4% of the limit)
    ir shift PASS  VDD 0.217 %  VSS 0.189 %  limit 2.00 %  (worst VDD, 10.8% of the limit)

The chip's sign-off reads setup +2.098 ns and hold +0.588 ns through the
core's views, power 44.14 mW (func) and 43.87 mW (shift), LVS 24 of 24.
The targets step (``build/targets/run/summary.txt``)::

    flat setup func  slow WNS    0.095 ns  TNS      0.000 ns  PASS
    flat setup shift slow WNS    1.864 ns  TNS      0.000 ns  PASS
    flat hold  func  fast WNS    0.036 ns  TNS      0.000 ns  PASS
    flat hold  shift fast WNS    0.072 ns  TNS      0.000 ns  PASS
    skew shift_clk3 slow  0.414 ns  limit 0.600  PASS
    hold_buffers     0.89 %  limit below 8.0  PASS  (733 cells, 11970 of 1345116 um2)
    utilisation     52.74 %  limit 53.0  PASS  (cells and SRAM 1783747 um2 over 3382008 um2, core less keep-out)
    targets: PASS

The clock insertion from the pads is at most 3.137 ns from ``CLK`` and
3.216 ns from ``TEST_CLK`` (slow, limit 3.5 ns). The README's table of
targets gives every figure of this run.

``runs/signoff.csv`` holds the rows that this run's ``--record`` runs
wrote, and ``runs/veneer_chip.png``, ``runs/ir_func.png`` and
``runs/ir_shift.png`` are this run's pictures (``flow/scripts/gds_picture.py``
on the chip's GDS; ``make ir-reports``).

5. Release 1.3 and hand-off
---------------------------

``make release NUM_CORES=12`` ran on the same clone and build folder after
``make signoff`` (18:19 to 19:09 UTC) and ended with status 0::

    SIGNOFF PASS veneer_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS veneer_core_shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS veneer_chip: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS veneer_chip_shift: 31 passed; not applicable: frozen, rebuilt, faults

with ``record`` passing 20 of 20 items against the rows of
``runs/signoff.csv`` that ``make signoff`` wrote. ``make handoff
HANDOFF_IR= NUM_CORES=4`` (the IR reports of this run's ``make signoff``
as they stand) ran beside the last release runs, from 19:04 to 19:11, and
wrote 26 files with their manifest. The clone then held the new rows and
pictures uncommitted, so the manifest's source reads ``532bcbc-dirty``;
this record commits them.

6. CI
-----

``.ci/run`` in a fresh clone of commit 532bcbc, under ``env -i`` with the
machine's ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` and an
empty ``HOME``, at the lowest priority beside the run, ended with status 0
(``ci: 10 passed, 0 failed``). A first try with a shorter ``PATH`` that
left out the machine's Python installation stopped at ``pip install``
(Debian's externally managed Python); that was the dry run's setting, not
the project's.

7. Not done
-----------

* Synthesis to ECO round four were not run again from an empty build
  folder at 532bcbc; they are run core-y's, made by the same scripts
  (section 3).
* ``eco_edit.tcl`` and ``eco.tcl`` still read ``report_check_types
  -violators`` for load limits, which lists no max_capacitance pin in
  this OpenROAD (README, open items).
* The port budgets and the tester intervals of the documents were not
  measured again on this layout.
