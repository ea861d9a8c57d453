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
