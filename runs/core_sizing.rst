.. ------------------------------------------------------------------
.. core_sizing.rst   Core edge from the first synthesis
.. ------------------------------------------------------------------

Core edge from the first synthesis
==================================

1. Result
---------

The core edge is 1870 um, from the first synthesis at six channels
(``NUM_CH = 6``). An earlier synthesis at eight channels asked for
2116 um, against the first core of 1760 um of the plan.

2. Figures
----------

The edge is computed by ``flow/scripts/core_edge.py`` from
``1_2_yosys.v`` with the typical Liberty areas, without the buffers
that synthesis adds, each flop at its scan twin's area, grown by 17.5%
for the clock tree and repair. Cells and macros fill 53% of the core
less the north-east keep-out, which is a sixth of the edge on a side,
so 35/36 of the core counts. The table compares the plan with both
syntheses.

=================================  ============  ============  ============
Item                               Plan          8 channels    6 channels
=================================  ============  ============  ============
Instances                          about 32,000  96,318        71,652
Flops                              about 10,000  13,083        10,117
Cells with scan                    \-            1,506,355     1,148,451
After tree and repair (um2)        1,080,000     1,769,967     1,349,429
SRAM (um2)                         537,620       537,608       438,631
Core edge at 53% (um)              1760          2116          1863
Edge set (um)                      1760          2120          1870
=================================  ============  ============  ============

Every floorplan place follows from the edge, the 84 um channel and
the macro sizes, so no coordinate is typed per edge. The placed core
of the eight-channel run read 53.1% (projected) and 47.0% as placed.

3. Consequences
---------------

At six channels the die is 2630 um with the same 66 pads. The ``CLK``
trunk from the north pin to the core centre is 935 um, against 880 um
in the insertion budget of the plan (2.90 ns, 3.05 ns derated, against
3.5 ns), which adds about 0.03 ns. The budget is checked at the first
clock tree, which has not been built.

The largest modules at eight channels, by cell area, are listed
below; they are the places to look if the core is to shrink.

=========================================  ========  ==========
Module                                     Cells     Area (um2)
=========================================  ========  ==========
``u_product_unit.u_complex_multiplier``    9,388     101,000
``u_product_unit.u_frequency_loop``        4,586     66,600
``u_product_unit.u_symbol_decision``       4,207     63,700
``u_register_block``                       4,590     55,900
=========================================  ========  ==========

4. Not checked
--------------

The growth factor of 1.175 for tree and repair is an estimate; it is
measured once the tree is built. The figures rest on the typical
Liberty.
