.. ------------------------------------------------------------------
.. core_closure_y.rst   Runs core-y and chip-y: antenna diodes
.. ------------------------------------------------------------------

Runs core-y and chip-y: diodes at the SRAM and block inputs
===========================================================

1. Cause
--------

Run core-x's final GDS breaks the kit's cumulative antenna ratio (Ant.b,
200) on three SRAM address nets, at 231 to 242 on Metal4, once a diode or a
driver is counted on a layer only where the metal up to that layer joins it
to the gate. The nets are ``A_ADDR[6]`` of ``g_history[1]``, ``A_ADDR[1]``
of ``g_history[5]`` and ``A_ADDR[7]`` of ``g_history[0]``. The router's
check does not see the gates and wires inside the SRAMs, and the kit's deck
counts a driver that only a higher metal joins, so neither showed the
fault. Run core-x's build folder was not at hand in this run, so the
faults were not read again on it.

2. Fix
------

``flow/scripts/input_diodes.tcl`` (commit 753ff15) places a diode
(``sg13g2_antennanp``) beside each signal input of each SRAM, beside each
signal input pin of the block and beside each cell input on those pins'
nets. SRAM inputs held by a tie cell get none, because the tie cell's
output diffusion sits on the same short net. ``global_route_pre.tcl``
places them before the first global route, and the tie-sharing round
(``eco_ties.tcl``) adds one wherever the ECO rounds' buffers left such a
point without a diode within 60 um. The flow printed::

    global_route_pre: 29 input diodes at block pins, 19 at their loads, 595 at SRAM inputs
    global_route_pre: 818 input points, nearest diode at most 60.0 um away, 0 without one
    eco_ties: 1386 sg13g2_tiehi cells before, 285 after; 1101 removed (7990.6 um2), 1101 loads moved, 264 nets to route again
    eco_ties: 25 diodes added (0 block pins, 0 loads, 25 SRAM inputs); 818 input points, nearest diode at most 62.0 um away, 0 without one

``scripts/antenna_gds.py`` runs the kit's antenna deck with the diode rule
made strict, on the final GDS of each level, as two new steps of ``make
signoff``. It fails on any marker, on a missing report or rule category, and
on a kit deck whose text no longer matches its three edits. On its own small
layouts a gate under a 5000 um2 Metal1 plate gave seven markers (Ant.b,
Metal1 to TopMetal2, ratio 25,000) and exit 1, and a 0.16 um2 plate none.
The same deck on the six pad cells that the chip uses gave no marker.
Commit 3679ad8 makes its paths absolute, after CI's first run of the
self-test lost its report in a relative folder and failed on that.

3. Run
------

One ``make signoff NUM_CORES=12`` in a fresh clone with an empty build
folder. The clone ran ``make cts`` at 5edf746 (03:40 to 03:55 UTC, the
stages that the fix does not touch), was advanced to 753ff15 before the
route started at 03:57, to 928621f (the bench's time-pulse checks, which
only sign-off reads) at 04:55 and to 3679ad8 (the antenna script's paths)
at 05:13, both before any step that reads them.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Stage
     - Ended
     - Note
   * - Synthesis to clock tree
     - 03:55
     -
   * - Routed base
     - 04:41
     - 0 DRC, 0 antenna faults in the router's check
   * - ECO rounds one to four, tie sharing
     - 05:31, 06:10, about 06:55, 07:25; 07:41
     -
   * - Core views
     - about 08:00
     -
   * - Core antenna deck
     - 08:50
     - no marker
   * - Core sign-off, both configurations
     - 09:15
     - SIGNOFF FAIL, ``electrical``; the chip's steps followed

4. Results
----------

The strict antenna deck found no marker on the final core's GDS
(``build/antenna/veneer_core``), nor on the routed base's GDS, read
beside the ECO rounds::

    antenna_gds: .../veneer_core/eco5/6_final.gds (veneer_core), 0 markers
    PASS antenna_gds: no marker

The chip's antenna deck, its sign-off runs and the targets step were still
running when this record was committed; the chip's scan and BIST
simulations through its pads and the IR reports had ended with status 0.

Core sign-off failed one check in each configuration::

    SIGNOFF FAIL veneer_core (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL veneer_core_shift (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_history[1].u_hist_port/u_sram/u_macro/A_DOUT[1] 64.86 fF (at most 64)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst g_history[1].u_hist_port/u_sram/u_macro/A_DOUT[1] 64.86 fF (at most 64)

The pin drives one load, the scan flop ``rdata[1]`` of the same wrapper,
about 250 um east of the SRAM pin. Why this net's load passed the ECO
rounds on this layout was not found, and no ECO was run for it. Every other check of the core passed. The figures below are the ones that
sign-off's ``--record`` runs wrote:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run core-x
     - Run core-y
   * - Setup, worst of modes and corners
     - +0.115 ns
     - +0.095 ns
   * - Hold, worst of modes and corners
     - +0.035 ns
     - +0.031 ns
   * - Power, func and shift
     - 43.79 and 43.95 mW
     - 43.78 and 43.99 mW
   * - Cell area
     - 1,341,180 um2
     - 1,345,060 um2
   * - Bench, coverage, mutants
     - 18 of 18; 3 of 3; 26 of 30, 20 of 20
     - 18 of 18 (with the time-pulse checks); 3 of 3; 26 of 30, 20 of 20
       (survivors 5, 8, 21, 30)
   * - Gate simulation, LVS, DRC
     - 24 of 24; 11 of 11; 3 of 3
     - 24 of 24; 11 of 11; 3 of 3
   * - SRAM pins over the capacitance limit
     - none
     - 1 (64.86 fF, 64 fF)

The scan shift simulation (11,217 bits), the BIST netlist simulation (8 of
8 faults flagged alone) and the soft-reset proof passed on this core. The
rows that the ``--record`` runs wrote into ``runs/signoff.csv`` were not
committed, since that file holds the rows of the signed-off release
(run core-x).

5. CI
-----

``.ci/run`` in a fresh clone of commit 3679ad8, under ``env -i`` with the
machine's ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` and an
empty ``HOME``, ended with status 0 (``ci: 10 passed, 0 failed``, the
antenna self-test included). On 928621f, before the path fix, it gave 9
passed and 1 failed (the self-test's missing report). Later commits change
documents and run records only.

6. Not done
-----------

* The capacitance miss above was not repaired, so main's layout has no
  SIGNOFF PASS. Release 1.2 (run core-x) has the three antenna faults of
  section 1.
* ``make release`` and ``make handoff`` were not run on this layout, and
  this record has no result of the chip's antenna deck, sign-off or the
  targets step.
* The targets, tester intervals, IR and the chip's figures of the
  documents were not measured again on this layout, except where this
  record gives them.
* SRAM inputs held by a tie cell rely on the tie cell's diffusion; the
  strict deck passes them on this layout, and no rule in the flow keeps
  a shared tie cell near them other than the 40 um radius of the sharing.
