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

3. Sign-off
-----------

The core's full ``signoff run`` (``--record``, the Makefile's step) ends::

    PASS  slack        36 of 36 items passed, 374 s
    PASS  electrical   19 of 19 items passed, 370 s
    PASS  drc          3 of 3 items passed, 2571 s
    SIGNOFF PASS veneer_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``lock`` was compared and passed. Setup +0.1036 ns (func, slow,
``g_slice[2].u_slice/cfg_rdata[24]``), hold +0.0597 ns (func, fast),
shift +1.849 ns and +0.060 ns. The frequency loop's endpoints are no
longer among the five worst. The worst load is an SRAM output at 62.35 fF
against 64 fF and the worst slew an SRAM input at 0.576 ns against
0.595 ns. Mutants 90% (27 of 30) and 95% (19 of 20), coverage 98.65% of
lines and 98.77% of branches, ``rtl`` 10,556 of 10,556 registers, power
44.19 mW, 72,212 placed cells.

The chip, built around this core's views (one corner a session), ends::

    PASS  lvs          24 of 24 items passed, 288 s
    PASS  drc          3 of 3 items passed, 1073 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS veneer_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

Both runs wrote ``runs/signoff.csv``. The shift workload's power and IR
passed at both levels (core 38.96 mW, 0.043%; chip 44.23 mW).

4. The project's scripts
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Step of ``make signoff``
     - Exit
     - Result
   * - ``scan_shift_sim``
     - 0
     - 12 chains of 826 to 893 flops, 11,225 bits compared, 10,414
       positions probed
   * - ``bist_netlist_sim``, ``chip_bist_sim``
     - 0, 0
     - no fault flags no SRAM; 8 of 8 injected faults flagged alone
   * - ``ir_reports``
     - 0
     - func 0.217% VDD, shift 0.105% VDD at 1.25 times power
   * - ``targets``
     - 1
     - skew 0.349, 0.526, 0.360, 0.382 ns slow (at most 0.206 ns fast),
       hold buffers 0.85%; utilisation 53.02% FAIL; every insertion and
       flat run stopped (``Error 100: flat_load.tcl line 92, unsupported
       object type Port``)
   * - ``chip_scan_sim``
     - 1
     - ``c++: fatal error: Killed signal terminated program cc1plus``
       (out of memory at 24 GB, beside the chip's sign-off and the
       targets)

``make signoff`` therefore ended with ``Error 1`` after 312 minutes.

The flat runs' error came from the annotation check in
``scripts/targets/corners.tcl``: a chip port listed as an unannotated
driver went to ``get_nets -of_objects``, which takes no port. Run core-p's
targets step had stopped the same way. Commit a5058dd finds a port's net
by its name. ``scripts/targets/run_targets.sh --only insertion,flat`` on
run core-q's databases then passes::

    insertion group3 slow  3.441 ns  limit 3.500  PASS  (2583 registers, earliest 2.707)
    flat setup func  slow WNS    0.104 ns  TNS      0.000 ns  PASS
    flat hold  func  fast WNS    0.060 ns  TNS      0.000 ns  PASS
    flat setup shift slow WNS    0.153 ns  TNS      0.000 ns  PASS
    flat hold  shift fast WNS    0.060 ns  TNS      0.000 ns  PASS
    targets: PASS

5. Open
-------

* Utilisation: cells and SRAM take 1,793,084 um2 of 3,382,008 um2
  (53.02%). Run core-p's final core took 1,791,567 um2 (52.97%). The
  frequency loop's 32-bit stage-3 register and its multiplexer were
  added since (61,900 cells at synthesis against 61,198).
* The chip-level scan simulation of this pair passes only with the
  eight-group build of section 6, which ``make signoff`` has not run.
* Release 1.0 needs one ``make signoff`` whose every step passes.

Area recovery on the final core (trial, stopped)
  To judge a further area recovery round, ``eco.tcl`` ran on run core-q's
  final core with sign-off's SPEF, power recovery and sizing alone
  (variant ``eco5t``, four threads, not in the Makefile). Power recovery
  sized 274 cells down for -0.0% of cell area and left the timer at
  +0.052 ns; sizing then took 21 cells up to +0.091 ns, and the limit step
  found the recovery had again taken repair buffers past their load limit
  (``wire8198/X`` at 534.5 fF against 300 fF, as a ``sg13g2_buf_1``). The
  trial was stopped there: a second recovery round wins far less than the
  700 um2 that utilisation needs.

6. Chip scan simulation
-----------------------

Run again alone on the same netlists, the build was killed the same way
(two compilers of about 24 GB each). Verilator's model in eight groups
(commit 43e815a) kept every compiler under 4.4 GB::

    CHIP SCAN SHIFT PASS: ... through the pads, 12 chains of 826 to 893 flops, two loads of 1802
    shifts a group around a capture that changed 2115 flops, 32864 bits compared, 10414 flop
    positions probed, group 0 first after each SCAN_EN rise, build 1708 s, run 2 s, total 1711 s

The core's scan and BIST simulations and the bad-input runs of the
chip-level benches were not run again with the eight-group build.
