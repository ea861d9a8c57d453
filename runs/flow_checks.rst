.. ------------------------------------------------------------------
.. flow_checks.rst   The flow's own checks on bad inputs
.. ------------------------------------------------------------------

The flow's own checks on bad inputs
===================================

1. Result
---------

Each check that the flow makes at the end of global placement
(``flow/scripts/flow_checks.tcl``), and ``scripts/check_floorplan.py``,
failed on a damaged copy of the placed six-channel core and passed on
the core itself.

2. Runs
-------

Each damage was made in a scratch session on ``3_3_place_gp.odb`` (or
a copy of it), and the check was run on the result. The table gives
the lines that each check printed.

=================================  =========================================================================
Damage                             Result
=================================  =========================================================================
none                               ``[INFO FLW-0931] flow checks passed``
SDC name typed wrong               ``sdc: typo_func.sdc matches nothing with 'get_ports SPI_MOSI_TYPO'``
history SRAM unfixed and moved     ``macro: ... is PLACED, not fixed``, ``... leaves the die``
VDD pin of a cell disconnected     ``supply: 1 supply pins on no supply net``
clock pin of a flop disconnected   ``timing: There is 1 unclocked register/latch pin``, ``4 unconstrained endpoints``
SRAM moved 50 um in a copy         ``FAIL macros ... at (1152.00, 0.00) MX, plan (1102.00, 0.00) MX``
database missing                   ``FAIL no database ...``
=================================  =========================================================================

The grid check (``check_power_grid`` on each supply) was seen to fail
on a real fault before these runs: an SRAM placed off the 5 nm grid
kept its Metal4 supply pins off the Metal5 stripes (``PSM-0069``,
``Unconnected instance ... VDD!``), which the grid snap now prevents.

3. Notes
--------

A wrong name inside a list of names (``{SPI_CS_N SPI_MOSI_TYPO}``)
passed the first version of the name check, which only tested that a
query found something; each pattern is now tested on its own. The
power-grid check sets the cells aside while it runs, because they are
not on their rows before detailed placement.
