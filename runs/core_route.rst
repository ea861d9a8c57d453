.. ------------------------------------------------------------------
.. core_route.rst   Clock tree, routing and hold budgets of the core
.. ------------------------------------------------------------------

Clock tree, routing and hold budgets of the core
================================================

1. Result
---------

Runs core-f to core-h took the placed core of run core-e (RTL of
commit 266a978) through the clock tree, global and detailed routing
and the final reports. Run core-g routed with no overflow, no DRC
marker and no antenna violation, and its layout passed the sign-off
checks placement, macros, grid, routing, antenna and lvs. Flat timing
of the chip with that core then showed that the core's minimum input
budgets were too loose, and run core-h repeated the clock tree with
the corrected budgets.

2. Clock tree
-------------

Run core-f built the tree with buffers every 100 um (``CTS_BUF_DISTANCE``).
The slow-corner insertion from ``CLK`` reached 3.01 to 3.92 ns, with up to
twelve ``sg13g2_buf_16`` in series below a leaf clock gate::

    ^ u_clock_root/u_group_gate3/u_cell/GCLK (sg13g2_slgcp_1)   1.62
    ^ u_product_unit/u_datapath_gate/u_cell/GCLK (sg13g2_slgcp_1) 2.29
    ^ clkbuf_leaf_140_u_product_unit/clk_datapath/X (sg13g2_buf_16) 3.72

Run core-g spaced the buffers 200 um apart. The insertion fell by about
0.5 ns at every sink, and the tree needed 207 hold buffers in place of
276.

The table compares the two trees after the post-tree repair, at the
slow corner with placement parasitics.

=============================  ==========  ==========
Figure                         core-f      core-g
=============================  ==========  ==========
Buffer distance (um)           100         200
Insertion, min to max (ns)     3.01-3.92   2.54-3.41
Setup WNS after repair (ns)    -0.12       -0.11
Hold buffers after the tree    276         207
Setup WNS, global route (ns)   -0.017      -0.023
Global route overflow          0           0
=============================  ==========  ==========

Both maxima are the two shift phase flops, which sit on the root clock
ahead of the group gates. Over the registers of each group, the target
scripts read 3.19 to 3.31 ns from the ``CLK`` pad at the slow corner on
run core-g, against 3.5 ns, and a skew of 0.35 to 0.54 ns inside each
shift group, against 0.6 ns.

3. Routing
----------

Global routing used adjustments of 0.65 on Metal2, 0.50 on Metal3 and
0.15 above, after the placer had read milder ones. It ended with no
overflow and 28% of the derated tracks in use (Metal2 54%, Metal3 47%).
A diode (``sg13g2_antennanp``) stands beside each of the 29 signal
inputs that reach a gate, because the chip reads the block by an abstract without
antenna values. Detailed routing took 34 minutes on eight threads and
needed three rounds after antenna repair (19,695 markers after the
first pass, then 3,352, 73, 5 and 0).

4. Hold budgets at the core's inputs
------------------------------------

The chip's sign-off on the core's views of run core-g missed hold at
``SPI_MOSI`` (-0.17 ns) and at every ``SCAN_IN`` (-2.66 ns), both at the
slow corner, and flat timing of both levels gave -0.54 ns and -3.08 ns.
The core's port budgets count from the registers' mean clock arrival,
and their minima had been taken as at the pads, so they left out the
part of the clock insertion that the chip's clock route does not
match. The minima now stand at -0.8 ns for the SPI inputs, -3.2 ns for
the scan inputs and 0.5 ns for the sample inputs.

An ECO on the routed database of run core-g (``flow/scripts/eco.tcl``)
inserted the delay and routed the touched nets again. It did not
converge: ``repair_timing`` left every scan input (RSZ-0064, -3.23 ns
before and after), and after explicit delay cells the incremental
detailed route reported 653,816 markers after its first pass and
653,469 after its second, so it was stopped. Run core-h therefore
repeated the flow from the clock tree. Before the post-tree repair,
``flow/scripts/scan_input_hold.tcl`` puts 13 to 15 delay cells
(``sg13g2_dlygate4sd3_1``) ahead of each chain's first flop, 175 in all.
