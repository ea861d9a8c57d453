.. ------------------------------------------------------------------
.. core_eco.rst   Core placed again with fitted estimates, and its ECO
.. ------------------------------------------------------------------

Core placed again with fitted estimates, and its ECO
====================================================

1. Result
---------

Run core-l is the core of commit d012c6b (the synthesis of run core-j)
from the floorplan to GDS with the wire estimates of commit 12b2434 in
every stage, where run core-k had them from global routing on. Its
timing ECO with sign-off's own parasitics (variant ``eco``, commit
d63da40 script) brings setup from -0.370 ns to -0.059 ns and meets hold
in every mode and corner. The table gives sign-off's figures
(``--only parasitics,slack,electrical``) against run core-k.

=====================================  ================  ================  ================
Figure                                 core-k            core-l            core-l ECO
=====================================  ================  ================  ================
Setup, func slow (ns)                  -0.720 (143)      -0.370 (77)       -0.059 (15)
Setup TNS, func slow (ns)              -31.3             -8.78             -0.318
Hold, worst mode and corner (ns)       -0.123 (7)        -0.100 (10)       +0.020
Slew over limit (pins)                 4                 4                 4
Capacitance over limit (pins)          3                 0                 0
Scan outputs without a port buffer     7                 7                 0
=====================================  ================  ================  ================

Global routing ended with no overflow and detailed routing with no
marker after three rounds of antenna repair (17, 4 and 1 antenna faults).

2. Placement with the fitted estimates
--------------------------------------

With the fitted Metal4 and Metal5 capacitance from the start, the timing
repair after the clock tree began at -6.228 ns (run core-k's placement
had not seen the long Metal5 nets as slow) and ended at -0.027 ns on two
endpoints. Repair at global route ended at -0.223 ns on 92 endpoints.
After extraction, sign-off read -0.370 ns; the worst path runs from the
bank port's ``host_return_bank`` to the register block's read data, and
no symbol decision path is among the reported worst paths.

3. The ECO
----------

``flow/scripts/eco.tcl`` reads the routed core, sign-off's slow and fast
SPEF, and the constraints. On run core-l's ECO it resized 8 cells,
swapped pins on 8 and inserted 22 hold buffers; the timer then read
+0.006 ns setup and +0.030 ns hold on sign-off's parasitics. After the
1,443 touched nets were routed again, sign-off read -0.059 ns at 15
endpoints. A variant with buffering allowed (``ECO_BUFFERING=1``, a
global route of every net first) made the same moves and was stopped.

Three faults of earlier ECO attempts were found and fixed:

* Minimum-area faults (18,725 on run core-k's third ECO): the script
  wrote the database after the flow's extraction, which drops the
  router's minimum-area patches. The router itself kept them (142,517
  patches in the DEF written before the extraction, 142,632 in the base).
  The database is now written first. Run core-k's ECO (variant ``eco2``)
  with its wires read back from the DEF passed sign-off's routing check,
  and its hold met at every corner (setup -0.498 ns).
* Scan outputs without a port buffer: the flow's port buffers come
  before the chains are stitched, so seven scan outputs met functional
  loads directly. The stitching now adds a buffer for each (commit
  d63da40); the ECO adds them to a routed core that lacks them.
* The ECO's port buffer took the port off a net that bore the port's
  name (``SCAN_OUT[8]``), so the written netlist joined the two: the
  full sign-off started on the ECO read a combinational loop, fighting
  drivers and one changed register (``bus_rdata[20]``), and one net kept
  an antenna fault after a single repair round. ``eco.tcl`` now keeps
  the port on its net and repeats antenna repair until clean;
  ``flow/scripts/eco_fix.tcl`` makes both fixes on the routed ECO of
  run core-l.

4. Final core
-------------

``eco_fix.tcl`` on the routed ECO renamed the one net, tied the 16
supply pins of the port buffers to VDD and VSS, and cleared the antenna
fault in one round; the block was then filled and streamed, and its
views written one corner a session. The full ``signoff run`` on it
(commit f2806b2 configuration) ended in SIGNOFF FAIL with 25 checks
passing; the table lists them by group.

===========================================  =======  ==========================================
Checks                                       Result   Figure or first miss
===========================================  =======  ==========================================
lock, design, size, structure, equiv         PASS     equivalence with SCAN_EN = 0, 10,387 registers
antenna, placement, grid, crossings          PASS
bench, coverage, corners, parasitics         PASS     18 of 18 bench items
slack                                        OPEN     setup -0.051 ns func slow (10 endpoints,
                                                      -0.217 ns TNS); hold met everywhere
electrical                                   OPEN     4 slew pins on one frequency-loop net
power, ir, lvs, macros, routing, rtl         PASS     rtl: every register matched to the RTL
gatesim, mutants, sdc, constrained           PASS     gatesim 24 of 24
clocks                                       FAIL     2 clock pins at 209 ps, typical corner
                                                      (150 ps), ``u_register_block/sym_read[4]``
drc                                          FAIL     11 M3Fil.c markers, nothing else
record                                       OPEN     no runs/signoff.csv row yet
===========================================  =======  ==========================================

Its DRC (main and extra rules) failed only on 11 M3Fil.c markers: fill 0.37 um from
the block's Metal3 pins on its west and east edges. The flow's fill keeps
its distance from wires and cells but not from the block's own pin
shapes; removing fill within 1 um of each pin after ``density_fill`` is
the next step. The deck's 303 M1.b and 6 NW.b1 markers stand at the same
places as on run core-k, whose DRC passed with them. The shift workload's
power and IR pass (39.65 mW). The memory BIST on the final netlist
passes (8 of 8 injected faults flagged alone, none without a fault). The
scan shift simulation's first build was killed for lack of memory while
both sign-off runs shared the machine; run again alone, it passes: 12
chains of 826 to 882 flops, 10,993 bits compared, 10,382 flop positions
probed, no error.

5. Open
-------

* Setup -0.051 ns at 10 endpoints (bank port to bank update), full run.
* Four pins over the slow corner's slew limit on one frequency-loop net
  with an antenna diode (3.265 ns against 2.507 ns).
* Clock slew at two pins (209 ps against 150 ps, typical corner).
* Fill near the block's Metal3 pins (11 M3Fil.c markers).
