.. ------------------------------------------------------------------
.. core_rebuild.rst   The core built again from the repository, and its ECO
.. ------------------------------------------------------------------

The core built again from the repository, and its ECO
=====================================================

1. Result
---------

Run core-m is the core built from the committed files alone on a new
machine (``make route``, eight threads, commit ecf0926 flow; synthesis
of the frozen RTL of commit d012c6b run again, where run core-l had
reused the netlist of run core-j). Its ECO (variant ``eco``, commit
e53a77a scripts, fill of commit bcc6acf) is the final core. The table
gives sign-off's figures: the base as sign-off's own timer read it in
the ECO session (``eco: before``, sign-off's SPEF, the flow SDC), the
ECO from its full ``signoff run`` (configuration of commit c42d9f7).

=====================================  ================  ==================
Figure                                 core-m base       core-m ECO
=====================================  ================  ==================
Setup, func slow (ns)                  -1.02             -0.236 (49)
Setup TNS, func slow (ns)              -33.5             -7.25
Hold, worst mode and corner (ns)       -0.11             -0.093 (6, func fast)
Slew over limit (pins)                 not run           6 (one net)
Capacitance over limit (pins)          not run           1 (329 fF, 300)
Clock slew over 150 ps, typical        not run           1 pin, 179 ps
DRC fill markers beside the pins       11 on core-l      see section 5
=====================================  ================  ==================

The build took 46 minutes from synthesis to the routed database:
synthesis 1 minute, global placement 1, the clock tree 3 (its repair
from -6.21 ns), global routing 10, detailed routing 28. Global routing
ended with no overflow on any layer (81,372 nets, 5.87 m), and its
repair at -0.671 ns on 92 endpoints, against -0.223 ns on run core-l.
Detailed routing ended with no marker, after one round of antenna
repair (18 faults).

2. What the base misses
-----------------------

Sign-off's parasitics of the base read -1.02 ns, where the flow's
global route read -0.671 ns. The worst paths end in single-size cells
(``sg13g2_o21ai_1``, ``sg13g2_nand3_1``, of which the kit has no larger
size) driving 0.13 to 0.22 pF over 360 to 590 um:
``u_register_block/_4600_`` drove 0.217 pF at 3.19 ns of slew, 2.58 ns
of delay, on the path to ``bus_rdata[31]``. Sizing cannot reach them;
a buffer after the driver takes the load (a buffer there took the
stage from 2.58 ns to 0.45 ns in the global route's estimate).

3. The ECO in two sessions
--------------------------

Three trials on the base, each read from its log, fixed the ECO's
shape:

* With sign-off's SPEF loaded, repair built no buffer tree
  (RSZ-0075, ``makeBufferedNet failed``), and sizing and pin swaps alone
  reached -0.149 ns in the timer (first ECO of run core-m, stopped).
* ``insert_buffer`` stopped with a floating point exception in the
  detailed placer's ``legalCellPos``; a buffer built in the database
  kept the SPEF's parasitics on the old driver pin.
* A database edit made ahead of the global route in the same session,
  or an unrouted net in the database, left every estimate near zero
  wire load (worst slack +0.93 ns where it was -1.13 ns) and repair
  stopped with RSZ-0074 on untouched nets; made after it, repair
  stopped with EST-0104 (inconsistent parasitics).

So ``flow/scripts/eco_edit.tcl`` (variant ``eco_edit``) picks, on
sign-off's SPEF, the output pins over 0.8 ns of slew on paths within the
0.1 ns setup margin (19 pins), puts an ``sg13g2_buf_4`` after each of
the 11 that are not buffers or inverters, and routes the new nets. Then
``flow/scripts/eco.tcl`` (variant ``eco``) routes every net globally,
repairs on the global route's estimate (which read -1.13 ns where
sign-off read -1.02 ns), and routes the touched nets: ``repair_design``
inserted 53 buffers in 37 nets (35 fanout, 2 slew, 1 capacitance
faults), ``repair_timing`` resized 77 cells, inserted 44 buffers and
swapped pins on 31, ending at -0.576 ns in its estimate, and found no
hold fault at a margin of 0.06 ns. 1,395 nets were routed again with no
marker. Every ECO so far ran four antenna rounds, since
``repair_antennas`` returns no count; the loop now ends on the router's
own check (commit f86da6f). The fill left 939 of 1,009,786 shapes out
within 1 um of the block's 836 pin boxes.

4. The worst path
-----------------

The ECO's worst path runs from ``u_bank_port/pb_return_bank`` to
``u_product_unit/u_bank_update/entry_q``: 20 stages of an alternating
NAND and NOR chain in the bank update, and a launch clock at 3.24 ns
from the ``CLK`` port against a capture clock at 2.66 ns. The launch
flop hangs on the register branch of group 1, which the tree builder
delayed by six ``sg13g2_buf_8`` balancing buffers (``delaybuf_42`` to
``delaybuf_47``, 0.1 ns each); the capture flop on the datapath gate of
group 3. The 0.58 ns between the two branches works against the path.
A what-if in OpenSTA on the base with sign-off's SPEF (each balancing
buffer's delay set to zero, one at a time) cost 0.09 ns of hold at the
slow corner per buffer inside group 1 (shift slow from +0.217 ns to
-0.142 ns with four removed), so the branch cannot simply be made
earlier; hold buffers or a balanced tree across the groups must come
with it. Not yet done.

5. Sign-off of the final core
-----------------------------

The full ``signoff run`` of the final core (started 00:09, ended after
48 minutes of DRC) ended in SIGNOFF FAIL with 25 checks passing:

===========================================  =======  ==========================================
Checks                                       Result   Figure or first miss
===========================================  =======  ==========================================
lock, design, size, structure, equiv         PASS     equivalence with SCAN_EN = 0
antenna, placement, grid, crossings          PASS
bench, coverage, corners, parasitics         PASS     18 of 18 bench items; 98.6% lines,
                                                      98.8% branches
macros, exceptions, constrained, sdc         PASS
power, routing, lvs, ir                      PASS     44.0 mW, IR drop 0.15% (1.82 mV)
gatesim, rtl, mutants, goals                 PASS     24 of 24; 10,384 registers matched;
                                                      87% and 95% of mutants caught
drc                                          FAIL     0 markers, extra rules included; failed
                                                      only on the stale pending row for the fill
                                                      markers of run core-l (row removed)
slack                                        FAIL     setup -0.236 ns func slow (49 endpoints);
                                                      hold -0.093 ns func fast (6 endpoints,
                                                      SPI_MOSI to the SPI slave)
electrical                                   OPEN     6 slew pins on one symbol decision net
                                                      (2.795 ns, limit 2.507 ns); fanout12532
                                                      at 329 fF (limit 300 fF)
clocks                                       OPEN     1 clock pin at 179 ps, typical corner
                                                      (150 ps): u_bank_port/u_bank1/men_s1
record                                       OPEN     no runs/signoff.csv row yet
===========================================  =======  ==========================================

The DRC result closes the fill fault of run core-l: fill within 1 um of
the block's pins is gone (section 3), and the deck reports no marker.
Shift mode meets setup (+2.226 ns) and hold (+0.048 ns) at every corner.
The clock pin over the slew limit hangs on a branch net of group 1's
register tree with 1,076 um of wire, the same in the base: the tree
builder's, not the ECO's. The shift workload's power and IR pass
(39.27 mW).

6. Targets on the final core
----------------------------

``scripts/targets/run_targets.sh --only skew,area`` on the ECO's
database with the sign-off folder's parasitics (output
``build/targets/core_m``):

=====================================  ==================  ================
Target                                 Measured            Limit
=====================================  ==================  ================
Skew in shift group 0 to 3, slow (ns)  0.554, 0.645,       0.6
                                       0.616, 0.646
Skew in shift group 0 to 3, fast (ns)  0.229, 0.307,       0.6
                                       0.257, 0.255
Hold buffers, share of cell area       1.18% (976 cells)   under 8%
Utilisation, core less keep-out        52.81%              53%
=====================================  ==================  ================

The skew figures improve on run core-k's (0.58 to 0.89 ns) and still
miss in three groups at the slow corner. The same script with
``--only skew`` had fallen back to placement estimates (0.42 to 0.48 ns)
before commit 43aa622. The scan shift simulation on the ECO's netlist
passes: 12 chains of 826 to 882 flops, 10,993 bits compared, 10,382
flop positions probed, no error.
The memory BIST on the ECO's netlist passes: no SRAM flagged without a
fault, and each of 8 injected faults flagged alone, naming its SRAM.

7. A second ECO round (trial eco2)
----------------------------------

A second round on the final core (variants ``eco2_edit`` and ``eco2``,
scripts of commit e53a77a with the additions of commit 07243bb except
the pin-object fix, run from a frozen copy) read the final core's own
sign-off SPEF. ``eco_edit.tcl`` put buffers after 8 more weak drivers
and moved 6 buffers and inverters one size up (the drivers of the slew
and load faults among them); ``eco.tcl`` without buffering (sizing and
pin swaps on sign-off's SPEF, hold buffers) resized 6 cells, swapped
pins on 17, inserted 3 hold buffers, and routed 1,395 nets again with no
marker. Its clock step found the buffer of the slow clock pin by a name
with a bus index and left it (fixed since by keeping pin objects).
Sign-off ``--only parasitics,slack,electrical,clocks`` on it
(``build/signoff/veneer_core_eco2``):

=====================================  ================  ==================
Figure                                 core-m ECO        trial eco2
=====================================  ================  ==================
Setup, func slow (ns)                  -0.236 (49)       -0.208 (46)
Setup TNS, func slow (ns)              -7.25             -5.72
Hold, worst mode and corner (ns)       -0.093 (6)        +0.025
Slew and load faults (pins)            6 and 1           none
Clock slew over 150 ps, typical        1 pin, 179 ps     1 pin, 179 ps
=====================================  ================  ==================

The flow's own extraction after the round read -0.04 ns; sign-off's
slow corner scales the extracted capacitance by 1.12, which the flow's
nominal extraction does not. The setup miss stays on the path of
section 4, which only the clock tree can move.

The full ``signoff run`` of the trial (``build/signoff/veneer_core_eco2_full``,
configuration of commit 1235af2) ended in SIGNOFF FAIL with 26 checks
passing: DRC (0 markers, extra rules included), LVS, rtl, gate
simulation, mutants (87% and 95%), power (44.0 mW) and IR (0.15%) among
them. It fails setup (-0.208 ns, 46 endpoints) and, as written, the
pending rows for hold and the electrical limits, under which nothing
fails on the trial (its hold is +0.025 ns and no pin is over a limit);
clock slew stays open at one pin (179 ps). The chip is built around
variant ``eco``, so the trial is not the final core: making the round
part of the flow (``make eco2``), with the chip around it, is the next
step.
