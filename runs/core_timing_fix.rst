.. ------------------------------------------------------------------
.. core_timing_fix.rst   Placed slack after the RTL path fixes
.. ------------------------------------------------------------------

Placed slack after the RTL path fixes
=====================================

1. Result
---------

Run core-e placed the core from commit 5c73119 with the flow of commit
34027db. The functional mode at the slow corner misses 7.30 ns by
0.05 ns (TNS -0.46 ns), against -0.70 ns in run core-d and the
placement target of -0.37 ns. The shift mode meets setup at the slow
corner, and hold is met in both modes at both corners with ideal
clocks.

2. Cause and fix
----------------

Run core-d (``core_timing.rst``) left six paths that the RTL caused.
Each was shortened at its cause, with the function unchanged:

* The complex multiplier summed four 33-bit operands in one cycle. The
  first stage now reduces the partial products to carry-save pairs and
  the second adds them with one carry chain. The pass stays at 75
  cycles.
* The slice ORed the saturation of all eight taps into ``sat_event``
  behind the 17-bit accumulate. Each tap's saturation is registered
  first, and the flag still sets two cycles after the accumulate.
* ``chip[0]`` of the code NCO fanned out to four generators ahead of
  their reload select. The last-chip test now needs no carry chain, and
  the reload select no longer waits for the NCO carry.
* ``queue_ovf`` is registered in the product unit before it reaches
  the register block.

The leaf clock gates also open while their reset is asserted, so that
registers with non-zero reset values load them in simulation, and the
bank port moved to group 1 to balance the scan groups.

3. Figures
----------

The table compares the two runs in the functional mode at the slow
corner, with placement parasitics, ideal clocks, scan flops, 5%
derates and the setup uncertainty.

=====================  ==========  ==========
Figure                 core-d      core-e
=====================  ==========  ==========
WNS (ns)               -0.70       -0.05
TNS (ns)               -7.10       -0.46
Shift WNS, slow (ns)   -0.38       0.00
Hold, worst (ns)       0.00        0.00
Cells at synthesis     71,652      70,009
Design area (um2)      1,665,563   1,681,074
Scan groups (flops)    2,412-2,719 2,478-2,638
=====================  ==========  ==========

The worst remaining path runs from ``pass_scale[0]`` of the product
unit through the scale and clamp into ``prompt_real`` and the product
FIFO, 0.03 to 0.05 ns short.

4. Not checked
--------------

No clock tree, global route or extraction was run, so the figures
leave out clock skew, insertion and wire detours across the core.
