.. ------------------------------------------------------------------
.. chip_signoff.rst   Sign-off of the chip around the routed core
.. ------------------------------------------------------------------

Sign-off of the chip around the routed core
===========================================

1. Result
---------

Run chip-b is the chip of commit 7a25e2a around the core of run core-h.
Run chip-c is the chip of commit 9edf45b around the core of run core-j,
routed from synthesis with the core's abstract LEF and its Liberty views
(one per corner, each written in a session of its own), with seal ring
and fill. Run chip-k is run chip-c with the GDS and views of run core-k:
the core's pins and obstructions did not change, so the chip's routing
stands and only the merged GDS, seal ring and fill were made again.

The table lists each check group of the three runs.

=====================================  ===========  ==============  ==============
Checks                                 chip-b       chip-c          chip-k
=====================================  ===========  ==============  ==============
slack through the core's views         PASS         PASS            PASS
electrical, grid, routing, antenna     PASS         PASS            PASS
power, ir                              PASS         PASS            PASS, 44.12 mW core
bench, coverage, design                PASS         PASS            PASS
gatesim                                FAIL, 0/24   PASS, 24/24     PASS, 24/24
mutants                                FAIL, 24/30  PASS, 27/30     PASS, 27/30
                                                    and 20/20       and 20/20
structure, crossings, equiv, rtl       PASS         PASS            PASS
lvs                                    PASS         ERROR, core     not finished
drc                                    FAIL         ERROR, extra    not finished
=====================================  ===========  ==============  ==============

2. Gate simulation from random starts
-------------------------------------

On run chip-b every run failed from random starts. The chip's gate
simulation models the core block by its RTL, whose flops act only on the
edge of their asynchronous reset. The bench started with ``SPI_CS_N``
high, so the SPI frame reset (``RST_N`` and not ``SPI_CS_N``) was low
from time 0 with no falling edge, and the frame counters kept their
random start (from seed 2, ``edge_count`` started at 4, the read was
framed four edges early and returned 0). On silicon that reset is
level-sensitive. The bench now starts ``SPI_CS_N`` low, so the first
reset gives the frame reset an edge, and holds the design's assertions
off until ``RST_N`` first falls, since from all ones ``a_bist_en_guard``
judged the power-up state. Run chip-c passes 24 of 24.

3. Flat timing and clock insertion
----------------------------------

The target scripts read the chip of run chip-k and the core of run
core-k flat, each with its own sign-off parasitics. The table gives the
figures.

=====================================  ==============  ==============
Figure                                 slow            fast
=====================================  ==============  ==============
Setup, func (ns)                       -0.720 (143)    +4.085
Setup, shift (ns)                      -0.126 (2)      +4.628
Hold, func (ns)                        +0.020          -0.016 (3)
Hold, shift (ns)                       +0.178          +0.029
Insertion from ``CLK``, per group (ns) 3.28 to 3.66    1.33 to 1.52
=====================================  ==============  ==============

Flat setup equals the core's own sign-off. Until commit 0bae166 the flat
run did not match the core's parasitic names, so 73,362 drivers had no
parasitics and setup read +0.85 ns on the core of run core-j; the script
now stops when more than 5% of the nets are bare.

4. Not run or not closed
------------------------

* Run chip-c: the DRC's main and density rules passed, and one deck of
  the extra rules was killed by the kernel for lack of memory after
  two hours (``klayout exited with -9``), while the core's and the
  chip's other runs shared the machine. LVS passed 24 of 25 items; the
  core block counts as unproven because the core's own sign-off of run
  core-j was stopped before its DRC ended, and ``levels`` fails for the
  same reason. Run chip-k's drc and lvs had not finished when the
  records were written.
* Run chip-k's shift-mode power and IR pass; the core's shift-mode power
  passes on run core-k, and its IR had not finished.
* ``record``: ``runs/signoff.csv`` is not yet written.

5. DRC of the chip: density, TopMetal slits and TopVia2
-------------------------------------------------------

With the core's own sign-off of run core-k complete (its DRC with the
extra rules passed), a run of chip-k's ``drc``, ``lvs`` and ``levels``
(``--only``, 36 minutes with six cores) read: LVS 24 of 24 items, the
core block taken as proven by its own run; ``levels`` fails because that
run ends in SIGNOFF FAIL; and the DRC failed on rules of the chip's own
making:

==============================  =========  ===========================================
Rule                            Markers    Cause
==============================  =========  ===========================================
M1Fil.h to M5Fil.h, M2.j        1 to 11    no metal fill in the core block; the
                                windows    kit's filler.py adds little between its
                                           wires (Metal2 11.6% over the core)
Slt.c.TM1, Slt.c.TM2            2, 10      pad straps 70 um wide on TopMetal1 and 2
TV2.a, TV2.b                    230, 250   a block join's TopVia2 array over a pad
                                           strap's array at the same ring crossing
==============================  =========  ===========================================

The fixes (commits d63da40 and a330527): the core gets its own Metal1 to
Metal5 fill (``flow/core/fill.json``, 1 to 5 um shapes 0.42 um apart),
pad straps are cut into strips of at most 25 um, and a TopVia2 array is
placed only where no array of its net (pdngen's ring corners included)
lies. Run chip-l is the chip flow from the floorplan with these straps
(one minute), merged with the core of run core-k's ECO and filled. Its
DRC, stopped after 2 h 45 min with one extra-rules deck unfinished, read
on the finished decks:

* density: only M5Fil.h, in two 800 um windows (23.8% against 25%); the
  Metal5 fill is now denser (squares 0.8 um apart, not 1.2);
* Slt.c: none; the TopVia2 faults moved to the ring corners (80 TV2.a,
  70 TV2.b) and a join stub sat 0.12 um from a strap (2 TM2.b), both
  removed in commit a330527 (no TopVia2 array within 2 um of another,
  every VDD and VSS shape connected);
* M3Fil.c at ten places on the core's west edge, where the chip's wires
  meet the core's pins: the core's fill now keeps 1 um from its edge;
* Metal2 to Metal4 minimum area (67,280, 9,761 and 3,039 markers) inside
  the core of that ECO, whose patches the flow's extraction had dropped
  (``runs/core_eco.rst``).
* the main deck also held 303 M1.b markers at one place inside an SRAM's
  outline (x 856 um) and 6 M2.b markers of 0.005 um inside the core; run
  chip-k2's one M1.b marker at that place was not counted by sign-off.
  The final run decides whether these count.

6. Final chip
-------------

Run chip-l with the strap changes of commit a330527 (flow from the
floorplan, one minute) was merged with the final core (run core-l's ECO
after ``eco_fix.tcl``), sealed and filled. Its full ``signoff run`` was
running when these records were written; the checks that had ended
(lock, size, structure, equiv, placement, crossings, antenna,
parasitics, grid, clocks, constrained, rtl, sdc, slack, electrical,
exceptions, corners, macros, routing, design) all pass, and so do
power, IR, coverage, bench and gate simulation (24 of 24). Its density
deck passes now (Metal1 to Metal5 windows and global densities), as do
the extra-rules decks that had ended; the main deck and two extra decks
had not ended. LVS read the core's sign-off report while the core's own
run was still going and its folder empty, so it counted the block as
unproven (``inside/veneer_core``). Run again after the core's run had
ended (``--only lvs,levels``), LVS passed 24 of 25 items and the block
still counts as unproven, since the core's own DRC fails (11 M3Fil.c
markers); ``levels`` fails because the core's run ends in SIGNOFF FAIL.

7. Run chip-m
-------------

Run chip-m is the chip built from the repository on a new machine around
run core-m's ECO (``make chip``: chip flow from synthesis with the core's
views, one corner a session, seal ring and fill; 10 minutes at four
threads). Before the core was routed, the same chip flow around the
globally placed core's views (empty core cell) went through the kit's
DRC deck on its own (``run_drc.py``, no density): outside the core it
showed only the kit's recommended pad rules (``Pad.*R``), Metal1 pin
off-grid markers, and two Metal4 minimum-area stubs where the chip's
wires end on the core's pins, which the core's own pin shapes cover in
the merged GDS. No TopVia2, TopMetal spacing or slit fault remained.

The full ``signoff run`` of chip-m (configuration of commit c42d9f7,
started 00:17) passed size, lock, structure, placement, equiv, antenna,
crossings, parasitics, rtl, grid, clocks, constrained, slack (through
the core's views, both modes, three corners), sdc, electrical,
exceptions, corners, macros, routing, design, power, coverage, IR,
bench (18 of 18), gate simulation (24 of 24) and mutants. LVS passes 24
of 25 items: the core block counts as unproven until the core's own run
passes (``inside/veneer_core``). Its density deck and the extra-rules
decks 1 to 5, the front-end and well decks had ended with no marker;
the back-end deck held 303 M1.b markers at the one place inside an
SRAM's outline seen on runs chip-k2 and chip-l, the recommended pad
rules and Metal1 pin off-grid markers.

The run ended after 102 minutes in SIGNOFF FAIL with 27 checks passing
(mutants 90% and 100%, power 44.5 mW, IR drop 0.05%, slack through the
core's views +2.594 ns setup and +0.340 ns hold); ``levels`` and ``lvs``
stay open on the core's verdict, ``record`` open, and ``drc`` fails on
two rules:

* M1.b, 303 markers at chip x 856.36 um, y 2213 to 2219 um: core x
  476.36 um, where the north history SRAMs 4 and 5 stand edge to edge
  (the floorplan places each pair of history SRAMs side by side with no
  gap, ``flow/core/plan.tcl``). The core's own run lists the kit's SRAMs
  as black boxes and does not count markers inside their outlines, so it
  passed; the chip's run sees the SRAMs only inside the core and counts
  them. The fault is real: the pairs need a gap. The south pairs, placed
  mirrored, show no marker.
* metal1_pin_Offgrid, 4,608 markers inside the core block (first at chip
  x 1406.47, y 1404.82 um), which the core's own DRC did not report. All
  4,608 lie inside the outlines of the kit's SRAMs (the SRAM boxes of the
  core's database, shifted by the core's place in the chip): the kit's
  own cell data, which the core's run lists as black boxes and the chip's
  run checks once nested. The SRAMs stand on the 5 nm grid (x and y of
  each a multiple of 5 nm).

The shift workload's power and IR on the chip pass (44.2 mW).
