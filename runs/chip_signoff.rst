.. ------------------------------------------------------------------
.. chip_signoff.rst   First complete sign-off of the chip
.. ------------------------------------------------------------------

First complete sign-off of the chip
===================================

1. Result
---------

Run chip-b is the chip of commit 7a25e2a around the core of run core-h,
read as the core's abstract LEF and its Liberty views (one per corner,
each written in a session of its own). ``signoff run
signoff/veneer_chip.toml`` on it ended in SIGNOFF FAIL.

=======================================  =======  ===============================================
Checks                                   Result   Figure or first miss
=======================================  =======  ===============================================
slack through the core's views           PASS     every mode and corner
electrical, grid, routing, antenna       PASS
power, ir                                PASS     58.16 mW with the core's own 57.77 mW
bench, coverage                          PASS
lvs                                      PASS     in a second run after the core's decks passed
gatesim                                  FAIL     0 of 24: the first SPI read after reset
                                                  returns 0 from two random starts
mutants                                  FAIL     24 of 30 against the chip's own draw
drc, levels                              FAIL     in the second run; the DRC report was not read
                                                  before the machine stopped
=======================================  =======  ===============================================

2. Gate simulation from random starts
-------------------------------------

From the all-ones start the RTL assertion ``a_bist_en_guard`` fires before
reset, and from the two random starts the first register read over SPI
returns zero. The core's own gate simulation passes all 24 runs; the
difference lies in the pad ring's reset and SPI path from an unknown
start. The cause was traced in the simulation folder but no change was
committed before the machine stopped; the next layout carries the fix.

3. Not run or not closed
------------------------

* The chip's shift-mode power and IR with the core's shift workload.
* The DRC report of the second run.
* ``record``: ``runs/signoff.csv`` is not yet written.
