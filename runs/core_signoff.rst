.. ------------------------------------------------------------------
.. core_signoff.rst   First complete sign-off of the routed core
.. ------------------------------------------------------------------

First complete sign-off of the routed core
==========================================

1. Result
---------

Run core-h is the core of commit fa62568 (RTL of commit 266a978) from the
clock tree to GDS, with the widened input hold budgets and the scan input
delay cells (``runs/core_route.rst``). ``signoff run signoff/veneer_core.toml``
on it, with the constraints of commit 48c836b, ended in SIGNOFF FAIL. The
checks of function, layout, decks, power and IR drop pass. Timing,
electrical limits, clock slew and the netlist-to-RTL comparison fail. A
second run of the timing group with the shift constraints of commit 7a25e2a
(``--only slack,sdc,constrained,exceptions,clocks,electrical,corners,parasitics``)
cleared the shift mode's reset misses.

The table lists each check group with its outcome in the full run.

===========================================  =======  ==================================================
Checks                                       Result   Figure or first miss
===========================================  =======  ==================================================
lock, design, bench, coverage, mutants       PASS     mutants 27 of 30 and 19 of 20; coverage above 90%
gatesim                                      PASS     24 of 24 (synthesised and final netlists)
size, structure, equiv, crossings            PASS     70,001 cells at synthesis
rtl                                          FAIL     1,960 of 10,496 registers not matched to the RTL
placement, macros, grid, routing, antenna    PASS     no router marker, no antenna violation
lvs                                          PASS
power, ir                                    PASS     both rails fed over TopMetal2
corners, parasitics, sdc, constrained,       PASS
exceptions
slack                                        FAIL     setup func slow -1.906 ns (718 endpoints)
electrical                                   FAIL     80 pins over slew, 31 over capacitance (slow)
clocks                                       FAIL     168.7 ps clock slew at 2 pins (limit 150 ps)
===========================================  =======  ==================================================

2. Timing
---------

The worst setup path is internal to the core clock. It runs from the
SPI address register through the register read multiplexer to
``bus_rdata``, and the routed wires of its decode nets are far longer than
the global route estimated::

    ^ u_register_block/_3372_/Y (sg13g2_nor2_2)  265 fF  slew 1.70  1.417 ns
    ^ u_register_block/fanout2724/X (sg13g2_buf_2)  240 fF  1.015 ns
    slack (VIOLATED)  -1.9061

The flow's own figure at global route was -0.138 ns, and no repair runs
after detailed routing. The same decode nets carry most of the slew and
capacitance misses. The table gives the slack items that fail in the run
with the shift constraints of commit 7a25e2a.

====================================  ==========  ===========  ================================================
Item                                  Slack (ns)  Endpoints    Path
====================================  ==========  ===========  ================================================
setup, func, slow                     -1.906      718          ``u_spi_slave/bus_addr`` to ``bus_rdata``
recovery, func, slow                  -0.269      32           reset synchroniser to ``bank_addr`` reset pins
hold, func, fast                      -0.021      9            dump buffer to a history SRAM ``A_DIN``
hold, shift, fast                     -0.020      1            ``SCAN_IN[6]`` to its chain's first flop
====================================  ==========  ===========  ================================================

The shift mode's recovery miss of the full run (-1.40 ns at 334
endpoints) came from timing ``RST_N`` in shift, where the tester holds it
high; the shift constraints now take it by case analysis.

3. Netlist against the RTL
--------------------------

The ``rtl`` check pairs registers by name. Synthesis recoded the register
block's access state machine to one-hot, named the unpacked
``pair_carry`` array of the complex multiplier one bit apart from the RTL,
and merged registers of equal value (``rot_q`` with ``rot_i`` in the
rotation banks, the upper bits of the loop's step words). A co-simulation
of the register block against its netlist over 20,000 random cycles, and
of the multiplier over 30,000, showed no output difference; neither is a
proof. The changes that would let the check pair every register are RTL
changes: an ``fsm_encoding = "none"`` attribute on the state register,
packed arrays in the multiplier, and no duplicate ``rot_q`` registers.
They need a new synthesis and layout and were not made in this run.

4. Not run or not closed
------------------------

* An ECO on the routed core for the slack and electrical misses. The
  script of run core-g did not converge, so no routed repair has run.
* ``record``: ``runs/signoff.csv`` is not yet written.
* drc of this run and the figures of the report are in the sign-off
  folder of the run; the README gives them.
