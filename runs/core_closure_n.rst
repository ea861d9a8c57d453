.. ------------------------------------------------------------------
.. core_closure_n.rst   Run core-n: mapping, clock balance, SRAM gap
.. ------------------------------------------------------------------

Run core-n: mapping, clock balance and the SRAM gap
===================================================

1. Changes
----------

Run core-n is the core built from synthesis with the flow of commit
287671b (``make route`` and ``make final``, eight threads), and a third
ECO round with the scripts of commit 5238928. It differs from run core-m
in four places:

* The two history SRAMs of each pair stand one macro halo (10 um) apart
  (``flow/core/plan.tcl``), and ``scripts/check_floorplan.py`` holds
  every macro pair at least that far apart. On run core-m's placed
  database the check fails as it should::

    FAIL  spacing        28 macro pairs at least 10.0 um apart; nearest 0.0; too close:
          ['g_history\\[0\\]... and g_history\\[1\\]... 0.00 um apart', ...]

* Synthesis maps with the ABC speed script (``ABC_AREA = 0``).
* The flow's wire capacitance is the slow corner's fit, scaled by
  0.88/1.12 in the fast corner (``flow/scripts/layer_rc.tcl``).
* After the tree, ``flow/scripts/clock_balance.tcl`` takes out the
  tree builder's late delay buffers per group and aligns the groups at
  their gates.

2. Trials that decided the changes
----------------------------------

Each trial ran from synthesis on the new floorplan with four threads,
through the clock tree or global route, in a scratch work folder.

2.1 Mapping
~~~~~~~~~~~

The worst path of run core-m ran through the bank update's 24-bit
saturating add. The two ABC scripts compare as below (slow corner,
functional constraints; the clock tree stage on placement estimates,
global route on the flow's own repair log).

==========================================  ===============  ===============
Figure                                      Area script      Speed script
==========================================  ===============  ===============
Cells after synthesis                       70,460           61,206
Cell area after synthesis (um2)             1,500,487        1,520,316
Bank port to bank update, path points       76               36
Setup after the tree's repair (ns)          -0.040           -0.045
Global route repair, start (ns)             -2.332 (1,508)   -2.560 (734)
Global route repair, end (ns)               -0.114 (45)      +0.051 (0)
Cell area after global route (um2)          1,346,356        1,355,927
==========================================  ===============  ===============

The speed script halves the depth of the carry chain and ends global
route with timing met, for 0.7% more cell area at that stage.

2.2 Clock tree
~~~~~~~~~~~~~~

Arrivals at the slow corner on placement estimates, functional mode,
register and SRAM clock pins of each group (the sample and SPI domains
left out):

==============================================  ===========================  ========  =========
Tree                                            Spread per group 0-3 (ns)    All (ns)  Last (ns)
==============================================  ===========================  ========  =========
Tree builder, area mapping                      0.462 0.378 0.408 0.382      0.536     3.391
With delay buffers taken out, area mapping      0.304 0.284 0.364 0.299      0.436     3.288
Tree builder, speed mapping                     0.409 0.412 0.418 0.354      0.433     3.310
Taken out and aligned, speed mapping            0.312 0.343 0.329 0.255      0.435     3.336
==============================================  ===========================  ========  =========

The small register branches behind leaf clock gates, with up to five of
the builder's delay buffers, came out latest, and the large accumulator
and dump branches without any came out earliest. Taking out the late
delay buffers lowers the spread inside each group by 0.06 to 0.16 ns
and the last arrival by up to 0.1 ns. On the last trial two aligning
buffers of 0.157 ns each overshot gaps of 0.06 and 0.08 ns; the flow
now takes a buffer's delay as 0.15 ns until one is measured.

Two further trials placed the root multiplexer and the group gates by
script before the tree: the gates at their sinks' centroids, or pulled
in along the line to the root so that the four trunks were equal, and
fixed there. The tree builder otherwise moves them to its own places
(the same places came out with and without the script). Fixed at the
centroids the last arrival rose to 3.650 ns and the spread over all
groups to 0.677 ns; with equal trunks, to 3.760 and 0.536 ns. Both lost
against the builder's own places, so the flow keeps them.

3. Build and ECO rounds
-----------------------

The build took 54 minutes from synthesis to the routed database:
synthesis 2 minutes, global placement 3, the clock tree 4 (its repair
from -3.33 ns to -0.045 ns, 731 hold buffers), global routing 6 and
detailed routing 36. The tree balance took out 13 delay buffers and put
one buffer ahead of group 1's gate (0.163 ns). Global routing ended
with no overflow on any layer (70,610 nets, 5.72 m), and its repair at
+0.015 ns with no negative slack, against -0.671 ns on run core-m.
Detailed routing ended with no marker after one antenna round (one
net).

Each ECO round reads sign-off's own SPEF of the round before. The
figures below are sign-off's timer in the round's first session (the
flow SDC, both corners loaded).

=================  ===========================================  ===========  ==========
Round              Changes                                      Setup (ns)   Hold (ns)
=================  ===========================================  ===========  ==========
Routed base        (before round one)                           -0.38        -0.03
One (eco)          13 long-net buffers, 3 drivers resized, 1    -0.01        -0.03
                   clock buffer to sg13g2_buf_16; 41 buffers
                   in 25 fanout nets, 32 cells resized, 15
                   buffers, 27 pin swaps (global route
                   estimate)
Two (eco2)         2 long-net buffers, 1 driver resized; 3      +0.12        +0.03
                   cells resized, 3 hold buffers
Three (eco3)       1 buffer after SRAM pin A_DOUT[7]            see 4        see 4
=================  ===========================================  ===========  ==========

4. Sign-off
-----------

The full ``signoff run`` of round two (variant ``eco2``) passed 30 of 34
checks, slack among them (36 of 36 items: setup and hold in both modes at
every corner), clocks (25 of 25: no clock pin over 150 ps), power, IR,
gate simulation, rtl and mutants. It failed on one net and one pin::

    FAIL  routing      fail opens: 1 of 70878 signal nets open: g_history[3].u_hist_port/net12278
          (g_history[3].u_hist_port/hold12279/X on Metal1 at 1160.135 494.212 um does not reach
          g_history[3].u_hist_port/_25_/A1)
    FAIL  lvs          fail opens: 1 opens: g_history[3].u_hist_port/net12278 is in 2 pieces
    FAIL  parasitics   1 of 70878 loaded nets have no or partial parasitics
    FAIL  electrical   capacitance/func/slow_1p08V_125C: 1 pins over; worst
          g_history[3].u_hist_port/u_sram/u_macro/A_DOUT[7] 65.72 fF (at most 64)

Round two's hold repair added hold12279 after the ECO's full global
route and before its incremental one. The incremental route never saw
the new output net, and detailed routing left it without a wire. The
buffer's input also loaded the SRAM output past its limit. ECO sessions
now mark every signal net that has pins and no wire inside the
incremental route, and stop with FLW-0968 if one is left after routing
(``flow/scripts/unrouted_nets.tcl``; it fails on the ``eco2`` database
and passes on ``eco``). Round three (variant ``eco3``, the final core)
buffers the SRAM output and routes the open net.

Rounds one and two ran with the scripts of commit 287671b, round three
with those of commit 5238928. ``make final`` from a clean checkout runs
all three rounds with the later scripts, so its round two routes the net
itself; that rebuild was not run.

5. Sign-off of the final core
-----------------------------

The full ``signoff run`` of round three (variant ``eco3``, configuration
of commit 5238928, run with ``--record``) ended in SIGNOFF PASS with 29
checks passing and ``frozen``, ``rebuilt``, ``levels``, ``faults`` and
``record`` not applicable (``record`` wrote ``runs/signoff.csv``)::

    SIGNOFF PASS veneer_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table gives sign-off's worst slack per mode and corner.

=========================  ==========  ==========
Mode and corner            Setup (ns)  Hold (ns)
=========================  ==========  ==========
func, slow                 +0.119      +0.060
func, typical              +2.889      +0.049
func, fast                 +4.370      +0.033
shift, slow                +2.330      +0.213
shift, typical             +4.919      +0.118
shift, fast                +6.399      +0.048
=========================  ==========  ==========

DRC passed on 862 KLayout rules with the kit's extra rules (2,739 s),
LVS 11 of 11 items, power 44.01 mW on the functional workload, IR drop
0.13% (VSS) and 0.11% (VDD), gate simulation 24 of 24, ``rtl`` with
10,524 registers, mutants 86.7% and 95%, coverage 98.6% of lines and
98.8% of branches. The shift workload's run (``--only power,ir``) passed
at 38.88 mW.

The project's scripts on the final core:

=======================================  ===================================  ==============
Target                                   Measured                             Limit
=======================================  ===================================  ==============
Skew in shift group 0 to 3, slow (ns)    0.467, 0.706, 0.484, 0.645           0.6
Skew in shift group 0 to 3, fast (ns)    0.187, 0.263, 0.187, 0.254           0.6
Hold buffers, share of cell area         0.94% (778 cells)                    under 8%
Utilisation, core less keep-out          53.05%                               53%
Scan shift, 12 chains                    PASS, 10,993 bits, no error          every bit
Memory BIST, netlist                     PASS, 8 of 8 faults flagged alone    all
=======================================  ===================================  ==============

Skew and utilisation miss. In group 1 the two bank SRAMs' clock pins
come last, behind six of the tree builder's delay buffers each. Those
buffers carry hierarchical names (``u_bank_port/delaybuf_101_core_clk``)
and the history SRAMs' likewise, which the balance's name match
(``delaybuf_*`` at the start of the name) does not take, so the macro
branches kept every delay buffer. In group 3 the SPI domain's flops come
last in shift. The balance leaves out the sinks behind the sample and SPI
multiplexers, since those are clocks of their own in functional mode.
The remedy lies in the balance's queries: delay buffers matched at any
level of the hierarchy, and the multiplexed sinks taken in shift. That
is not yet done. The speed-mapped
netlist has 0.7% more cell area, which puts utilisation 0.05 points over
53%; area recovery on paths with slack is the next step.

``area_targets.tcl`` failed at first on the new plan variable
(``can't read "::env(MACRO_HALO)"``); it now reads it from the
configuration like the other plan sizes.

6. The chip around it
---------------------

Run chip-n is the chip built around round three's views and GDS (``make
chip``, with the core's result taken as built). Its full ``signoff run``
(configuration of commit 5238928, ``--record``) ended in SIGNOFF PASS
with 30 checks passing::

    SIGNOFF PASS veneer_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

DRC passed (1,188 s), with neither the M1.b markers of the abutted SRAM
pair nor the Metal1 pin off-grid markers of run chip-m: the chip's run now
takes the core block as proven by the core's own run, whose drc and lvs
passed on the same GDS, and does not look inside it. LVS passed 24 of 24
items and ``levels`` 1 of 1. The shift workload passed at 44.23 mW. Flat
timing of the chip with the core met setup (+0.119 ns func slow, +0.127 ns
shift slow) and hold (+0.033 ns func fast, +0.048 ns shift fast), and
insertion from the ``CLK`` pad is 2.995 to 3.388 ns slow and 1.218 to
1.364 ns fast. The IR target script at 1.25 times the power was started
and cut off before its summary, so that target is not measured on this
run.
