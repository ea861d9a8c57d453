.. ------------------------------------------------------------------
.. core_closure_q.rst   Run core-q: frequency loop and limit repair
.. ------------------------------------------------------------------

Run core-q: frequency loop and limit repair
===========================================

1. Causes and fixes
-------------------

Run core-p's final core missed setup by 0.0004 ns and one load by 0.3 fF
(``runs/core_closure_p.rst``). Commit 2a42d0e fixes both causes.

Frequency loop
  Every endpoint of run core-p within 0.11 ns of the margin was the
  frequency loop's integrator add. The path report of its final core
  (func, slow)::

    3.7726 v u_product_unit/u_frequency_loop/gain_channel[0]$_DFF_PN0_/Q
    4.3982 v u_product_unit/u_frequency_loop/fanout7931/X (sg13g2_buf_16)
    4.9409 ^ u_product_unit/u_frequency_loop/_4592_/Y (sg13g2_a221oi_1)
    ...
   10.0200 ^ u_product_unit/u_frequency_loop/loop_integ[26]$_DFFE_PN0P_/D
   -0.0004   slack (VIOLATED)

  Of the 6.25 ns of data path, 1.2 ns lie in the channel select's buffer
  tree and the 6:1 multiplexer ahead of the 32-bit carry chain, and ECO
  sizing had found no move on it since round two. Stage 3 of the loop now
  reads the integrator of the channel it holds into a register, as that
  integrator will stand at the end of the cycle (a host write, the reload,
  stage 4's update of the same channel, or its present value), and stage 4
  adds from that register. The module's ports behave as before: the PDR
  proof of ``scripts/frequency_loop_equiv.sh`` (old against new RTL, both
  resets asserted in the first cycle and free after it, every channel
  number allowed) ends ``Property proved`` in 8.5 s, and with the
  forwarding term tied low it fails at cycle 6 (channel 4 stepped in
  back-to-back cycles). The core bench passed 18 of 18 items on the new
  RTL before the run. Synthesis gives 61,908 cells (run core-p 61,198).

Limits near zero
  ``report_check_types -violators`` leaves out a pin over its limit by less
  than the timer's rounding. The worst pin, read without it, on run
  core-p's final core with sign-off's SPEF::

    wire7754/X   0.3000   0.3003   -0.0003 (VIOLATED)

  ``wire7754`` is a delay cell (``sg13g2_dlygate4sd3_1``) that power
  recovery in round two had made of a repair buffer. Every ECO round now
  reads the worst pin of the load and slew checks after its sizing, and
  sizes the driver one step up (a delay cell back to ``sg13g2_buf_2``)
  while the pin is within 2% of its limit
  (``flow/scripts/limit_drivers.tcl``). On that database the step sized
  ``wire7754`` and three SRAM input drivers within 2% of their slew limit,
  and stopped at an SRAM output pin (63.5 fF against 64 fF), which it
  cannot size.

2. Run
------

Run core-q is ``make signoff`` from an empty build folder on commit
2a42d0e in the project folder, eight threads, started at 01:21. Synthesis
to the routed base took about 70 minutes. The figures below are the
timer's worst slack in the ECO's log on the SPEF named, and sign-off's own
report where stated.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Step
     - Run core-p
     - Run core-q
     - Note
   * - Clock tree, after repair (flow)
     - -0.045 ns
     - -0.051 ns
     - complex multiplier in both
   * - Global route, after repair (flow)
     - -0.099 ns (``loop_integ[58]``)
     - +0.058 ns (symbol decision)
     - no violating endpoint left
   * - Base, sign-off SPEF
     - -0.18 ns, hold -0.06 ns
     - -0.10 ns, hold +0.03 ns
     -
   * - Round one, global route estimate after repair
     - -0.168 ns
     - +0.039 ns
     - 17 cells up, 2 buffers, 5 swaps
   * - Round one, sign-off SPEF
     - -0.16 ns
     - +0.01 ns, hold +0.05 ns
     -
   * - Round two, sign-off SPEF
     - +0.001 ns
     - -0.07 ns, hold +0.06 ns
     - 2,399 nets routed again
   * - Round three, sign-off SPEF
     - +0.001 ns
     - +0.10 ns, hold +0.06 ns
     - two long-net buffers
   * - Final core, sign-off
     - -0.0004 ns, hold +0.049 ns
     - +0.1036 ns, hold +0.0597 ns
     - func, slow and fast

Round two's power recovery sized 965 cells down (-0.3% of cell area) and
its sizing took 26 cells up, to +0.096 ns in the timer. The new limit
step then sized 34 drivers up: 19 over their load limit, up to 480 fF
(``wire8212/X``, a ``sg13g2_buf_1``), 11 whose SRAM inputs were over their
slew limit (0.595 ns) and 4 within 2% of it. Routed, round two read
-0.07 ns on sign-off's SPEF, with one SRAM input at 0.633 ns against
0.595 ns of slew and ``fanout8211/X`` at 311 fF. Round three's eco_edit
took both (two long-net buffers, two drivers up a size), and the timer
then read +0.10 ns; its sizing moved one cell, and its limit step one
flop output (300.3 fF). Round four made no edit.
