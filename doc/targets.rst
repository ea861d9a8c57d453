.. ------------------------------------------------------------------
.. targets.rst   Design targets and how they are measured
.. ------------------------------------------------------------------

========================
Veneer-Demod targets
========================

1. Targets
==========

Veneer-Demod has four design targets beyond sign-off's own checks: skew
inside each scan shift group, clock insertion from every clock pad, the area
of hold buffers, and static IR drop at 1.25 times the power of each mode's
workload. Utilisation over the core less the keep-out and flat timing across
the chip and the core are measured alongside them. Sign-off times each level
on its own, and the chip sees the core only through its Liberty view, so the
flat run is the only one that times paths from the chip's pads through the
core's own cells.

The scripts in ``scripts/targets/`` measure each figure on the databases that
they are given, print one summary line per figure and exit non-zero on a miss
or when a figure cannot be measured. The limits are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 14 26

   * - Figure
     - Limit
     - Level
     - Mode
     - Script
   * - Skew inside a shift group
     - 0.6 ns
     - core
     - shift
     - ``clock_skew.tcl``
   * - Insertion from every clock pad
     - 3.5 ns
     - chip and core, flat
     - func, shift
     - ``clock_insertion.tcl``
   * - Hold-buffer area
     - below 8% of cell area
     - core
     - both
     - ``area_targets.tcl``
   * - Utilisation
     - 53%
     - core
     - both
     - ``area_targets.tcl``
   * - Static IR drop per rail
     - 2% at 1.25 x power
     - chip and core
     - func, shift
     - ``ir_targets.py``
   * - Setup and hold slack
     - 0 ns
     - chip and core, flat
     - func, shift
     - ``flat_timing.tcl``
   * - Soft-reset assertion through clear arcs
     - 0 ns
     - core
     - func
     - ``clear_arcs.tcl``

Skew, insertion and slack are measured at the slow corner (1.08 V, 125 C)
and at the fast corner (1.32 V, -40 C), each in a session of its own,
because a session with both corners loaded mixes their generated clocks'
latencies.

2. Definitions
==============

2.1 Skew inside a shift group
-----------------------------

The core database is timed with ``constraints/veneer_core_shift.sdc`` and
propagated clocks. The sinks of group *g* are the edge-triggered registers
and SRAM clock pins that ``shift_clk``\ *g* reaches; the clock gates of the
tree are not sinks. For each sink the rising arrival at its clock pin is
taken, late and early. The skew of the group is the larger of the spread of
the late arrivals and the spread of the early arrivals, so the 5% derates
of the SDC do not count as skew. ``report_clock_skew`` is not used, since on
this kit it reads a spread several times that of the arrivals.

Parasitics are sign-off's extracted SPEF of the routed core, per corner.
Before sign-off has run they come from ``write_views.tcl`` (section 3), and
the figure is then an estimate.

2.2 Clock insertion from the pads
---------------------------------

The chip netlist and the core netlist are linked flat and timed with each
mode's chip SDC and the joined parasitics of section 2.6. Each clock rises
at 0 ns at its port, ahead of the driving cell by which the SDC models the
board's driver into the pad. The insertion counts from the pad, as the
specification's insertion budget does, so the arrival at the pad pin
(0.297 ns slow and 0.121 ns fast on run chip-x) is taken off the latest and
earliest arrivals, and what remains runs through the input pad, the chip
route and the core's tree. The report gives that offset on every line, and
the mean stays on the port's edge, from which the chip's port budgets
count. A clock port that reaches other than one input pad pin fails the
measurement. The functional mode gives ``core_clk`` from
``CLK``, ``samp_clk`` from ``SAMP_CLK`` and ``spi_clk`` from ``SPI_SCK``.
The shift mode gives ``shift_clk0`` to ``shift_clk3`` from ``TEST_CLK``,
each on its own group. The chip SDC generates the four group clocks at the
core's ``TEST_CLK`` pin, so each of them also reaches the other groups
through gates that the timer takes as open, and its line over all groups is
reported too.

For every pad, clock, group and corner the script reports the latest late
arrival (the insertion, judged against the limit), the earliest early
arrival, and the mean arrival as sign-off's port budgets compute it
(``::clock_arrival`` of ``/opt/signoff/sdc.tcl``: midway between early and
late at each register, then averaged, with the SRAM clock pins left out).
A register belongs to group *g* when a clock generated at the output of
``u_group_gate``\ *g* reaches it. These probe clocks are created only after
the arrivals have been read and are deleted before any path is reported.
A group that no register joins fails the measurement. The report of a
failing group holds the clock path to its latest register, stage by stage.

The same script times the core alone from its own clock pins, with the
core's SDC of each mode (test controls held, as sign-off reads them), so
that the core's mean arrivals can be set beside the chip's. The driver
writes every line to ``mean_arrivals.txt``.

2.3 Hold-buffer area
--------------------

OpenROAD's ``repair_timing -hold`` names every buffer or delay cell that it
inserts ``hold``\ *N* (the flow logs report them as ``RSZ-0032 Inserted N
hold buffers``). The figure is the area of the cells with such a name over
the standard-cell area of the final core database, where the standard cells
are every row cell except fill, decap and taps. The flow repairs hold once
with both modes' paths in view (``TEST_MODE`` and ``SCAN_EN`` free), so one
database covers both modes. Delay cells with other names are listed in the
report and not counted.

2.4 Utilisation
---------------

Utilisation is the area of the standard cells (as in 2.3) and the SRAM
macros over the core area less the keep-out. This follows the specification,
section 9.1, which sizes the core for cells and SRAM at 53% of the core area
less the keep-out. The core area is the database's, which is ``CORE_AREA`` of
``flow/core/config.mk``: rows start 3.78 um inside the north and south edges,
so it is *E* x (*E* - 7.56) um for a core edge *E*. The keep-out is
``plan::keepout`` of ``flow/core/plan.tcl`` (*E*/6 on a side, north-east),
clipped to the core area. Its 10 um placement margin is not part of it. The
measurement fails if the database has no Metal1 obstruction exactly on the
keep-out. The report also gives the figure over the whole core area.

2.5 IR drop
-----------

Sign-off's ``power`` and ``ir`` checks are run on each level in each mode,
with the level's own configuration and only the database, the power mode and
the workload changed. The chip counts the core at the power of the core's
run in the same mode. Static drop is linear in current, so the drop at the
core's cells is the sum of two parts, each the largest over its nodes:

- the chip's drop from the pads to the core's supply pins (nodes of ``u_core``
  in the chip's ``ir/NET.voltage.csv``),
- the core's own drop from its pins to its cells (the core's
  ``ir/NET.voltage.csv``).

The runs are made at 1.25 times each mode's current: the generated
configuration gives the rail 0.96 V (1.20 V divided by 1.25), and the solver
converts each cell's power to current at that voltage. The figure of a rail
and mode is that sum as a share of the 1.20 V supply of the power corner.
Each rail (``VDD``, ``VSS``) in each mode (``func``, ``shift``) gets a line.
The two modes run side by side, and in each the chip follows its core.
``make ir-reports`` writes one report per mode (workload, power, worst drop
per rail and level, hot spot, share of the 2% limit) and a map of the worst
rail into ``runs/``. The functional workload is the bench's
workload run. The shift workload is the bench's ``test=shift`` run, limited
to its shift part when the window is given (``--shift-window``).

2.6 Flat timing
---------------

The chip netlist and the core netlist are linked flat in OpenSTA, and each
mode's chip SDC is read with propagated clocks. The chip's SPEF and the
core's are joined into one flat file by ``join_spef.py`` and read once.
Read one after the other, the core's file (under ``-path u_core``) drops
every network that touches the core, and each of the 44 boundary nets kept
only its core part, cut off from its pad. Two
short files in ``scripts/targets/`` follow it, because the chip SDCs are
written for the core's Liberty view and say nothing about paths inside it:

- ``flat_func.sdc`` repeats the core's crossing exceptions between
  ``core_clk``, ``samp_clk`` and ``spi_clk`` (a bound of 7.30 ns and no hold
  relation). In the chip SDC they would match no path at chip level.
- ``flat_shift.sdc`` stops each group clock at the other three group gates.
  The chip SDC generates all four group clocks where ``TEST_CLK`` enters the
  core, so flat they would clock every group.

The figures are the setup and the hold WNS and TNS of each mode at each
corner, with the number of failing endpoints and the worst one. The report
holds the worst paths of every path group in both directions, the parasitic
annotation and ``check_setup``. A negative WNS fails.

2.7 Parasitic annotation
------------------------

Every flat script and the skew script check the annotation after the
constraints are read, and stop before measuring on a miss. At most 0.1% of
the loaded nets may lack parasitics. A partially annotated driver counts as
bare, and a bare net that carries a clock fails whatever the share. Two
kinds of net are allowed bare and counted apart: the floating outputs of
the tree's dummy loads, and the net from a chip input port to its pad
cell's ``pad`` pin, which has no extracted wire because the bond pad is a
black box (29 nets). Each report prints the counts.

2.8 Soft-reset assertion through clear arcs
-------------------------------------------

The datapath and sample path soft resets are asserted asynchronously
through their synchronizers, so the clear reaches the flops of the domain
at no fixed time in the cycle. The timer leaves every path through a clear
or preset arc out unless ``sta_preset_clear_arcs_enabled`` is set, and
sign-off does not set it. The script sets it and times, in the func mode at
each corner with sign-off's SPEF, every path from a request flop through
the output of the synchronizer to a register that the reset keeps, as a
single-cycle path of ``core_clk``. The request flops are the start points
in the fan-in of the synchronizer's reset pin, and the registers that the
reset clears are those whose reset pin the synchronizer reaches with the
arcs off.

Each path is timed with the soft reset's quiet flag held at 1 by case
analysis, because the flag is set from one edge before the assertion to at
least four edges after it (specification section 7.1). That window is
proved for every request sequence by ``scripts/soft_reset_proof.sh``. The
kept registers are also counted with the flag free, and a count of zero
there fails the measurement, since the script would then time nothing.
The following endpoints are left out and counted in the report:

* registers that the same reset clears,
* registers without a reset, whose reset pin a tie cell holds, because they
  are read only behind a valid bit or after they have been written
  (specification section 7.1),
* clock gates whose registers, behind buffers and further gates, are all of
  those two kinds,
* SRAM data and mask pins, where no other pin of the same SRAM is reached,
  since the SRAM ignores them without an enable,
* the scan data and enable pins of scan flops and the ``SCAN_OUT`` ports,
  which ``SCAN_EN`` at 0 leaves unused in the func mode.

A kept register that is still reached with the flag held fails the
measurement when its setup or hold slack is negative.

3. Running
==========

The driver runs every measurement on the given databases and writes the
reports and ``summary.txt`` to its output folder. On the routed design it is
run with sign-off's folders of both levels:

.. code-block:: sh

   scripts/targets/run_targets.sh \
     --core-odb build/veneer_core/results/ihp-sg13g2/veneer_core/base/6_final.odb \
     --core-logs "build/veneer_core/logs/ihp-sg13g2/veneer_core/base/*.log" \
     --core-signoff build/signoff/veneer_core \
     --chip-odb build/veneer_chip/results/ihp-sg13g2/veneer_chip/base/6_final.odb \
     --chip-signoff build/signoff/veneer_chip

Without a sign-off folder, the netlist of a level is written from its
database by ``write_views.tcl``. Its parasitics are then extracted with the
flow's rules at nominal RC if the database is routed, and estimated from
placement if it is not; the same file serves both corners. Sign-off's SPEF
of a flat layout uses ``|`` as its divider, and the scripts read each SPEF
with its own divider. Each limit can be given on the command line, and
``--only`` selects measurements (``skew``, ``clear``, ``insertion``, ``area``,
``flat``, ``ir``). The driver uses at most two threads by default (``--threads``).

4. Limitations
==============

``all_registers -clock`` ignores case analysis, so the scripts keep only the
clock pins that the clock reaches with the test controls held. The two flops
of the shift phase counter run on the root clock ahead of the group gates,
belong to no group and are listed apart in the insertion report.

The bench prints no time for the start and end of shifting in the
``test=shift`` run. Without ``--shift-window`` the shift power is averaged
over the whole run, functional start-up included, and the shift IR figure is
then an estimate.

Figures on a database before routing rest on parasitics estimated from
placement and are estimates.

5. Figures
==========

Runs core-x's and chip-x's sign-off views were measured with these scripts
in the targets step of ``make signoff``. The insertion from every clock pad
at the slow corner is listed below, in ns, from the pad and, for
comparison, from the port's edge, with the mean arrival over the worst
group's registers from the port's edge. Every pad is within the limit.

.. list-table::
   :header-rows: 1
   :widths: 16 24 15 15 15

   * - Pad
     - Clock, worst group
     - From the pad
     - From the port
     - Mean from the port
   * - ``CLK``
     - ``core_clk``, group 3
     - 3.079
     - 3.377
     - 3.048
   * - ``TEST_CLK``
     - ``shift_clk3``, group 3
     - 3.183
     - 3.480
     - 3.145
   * - ``SAMP_CLK``
     - ``samp_clk``
     - 0.830
     - 1.127
     - 1.031
   * - ``SPI_SCK``
     - ``spi_clk``
     - 1.435
     - 1.732
     - 1.608
