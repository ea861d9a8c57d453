.. ------------------------------------------------------------------
.. shift_power_ir.rst   Shift power on full loads, core IR fed at the ring
.. ------------------------------------------------------------------

Shift power on full loads, core IR fed at the ring
==================================================

1. Cause and fix
----------------

The testbench's shift run shifted for 400 ``TEST_CLK`` edges, and its power
window (``shift_start_ns`` to ``shift_end_ns``) was that span. Each group took
100 shifts into chains of 826 to 893 flops, so about nine tenths of every chain
never held random data in the window. The specification's shift workload is
continuous shift of random patterns. The shift run now shifts 7,200 edges. The
first 3,600 (900 shifts a group, above the 893 flops of the longest chain)
load every chain with random data, and the window covers the second 3,600,
a further full load. ``TPULSE`` must stay high over the whole shift for the
run's checks, so its programmed width is now the shift's group 3 edges plus
300 core cycles (2,100). Every other check of the run is unchanged (outputs
static while shifting, ``TPULSE`` width counted in group 3 edges, SRAM
contents and registers after shift and reset, ``CARR_PHASE`` after a 40-edge
shift). The chip runs the same bench with ``VENEER_CHIP`` defined, which
places ``veneer_chip`` as the design, so one change serves both levels.

The core's IR check had no sources, so it fed ``VDD`` and ``VSS`` over every
TopMetal2 strap pin along its whole length (``flow/core/pdn.tcl`` makes every
TopMetal1 and TopMetal2 strap a pin). The chip's check counts the pads to the
core's pins, so the drop from the block edge to the core's centre was counted
at neither level. ``scripts/ir/core_feeds.py`` reads the chip database, takes
every stub of the ring (``flow/chip/pdn_straps.tcl``) that reaches into the
block, and places a feed point at the middle of its 2 um overlap with the
strap end, in core coordinates. Each point is checked against a strap of the
same net and layer in the core database. It wrote
``signoff/veneer_core.feeds.toml``, which ``signoff/veneer_core.toml``
includes, so the shift configuration and ``scripts/targets/ir_targets.py``
(which keeps the include line) use the same points::

    core_feeds: VDD 92 feed points, 98 strap ends
    core_feeds: VSS 98 feed points, 100 strap ends

Six ``VDD`` ends have no stub, since the chip's strap script leaves out
stubs beside pad straps. These are the west end at y 55.18 um, the east end
at y 1793.98 um, both ends of the TopMetal2 strap at y 1718.38 um, the south
end at x 1639.0 um and the north end at x 353.8 um. The two ``VSS`` ends without a join belong to the
TopMetal2 strap at y 17.38 um, which the core's grid draws as a wire and not
as a block pin, so the ring has nothing to join there. Both straps are still
fed through their TopMetal1 crossings.

With the chip database given as the core, the script stopped with
``VDD join at 1.00, 584.38 on TopMetal2 meets no strap of the core`` (exit 1)
and left the file unchanged. A second run on the right inputs wrote the same
file again.

2. Bench
--------

``signoff run ... --only bench`` passes 18 of 18 items at both levels on RTL,
with the window from 271,681 to 307,681 ns (36,000 ns, 3,600 edges) where it
was from 235,681 to 239,681 ns. The shift run simulates 791.3 us instead of
722.5 us. Its run time on RTL went from 0.83 s to 0.91 s (user time, three
runs of each binary on one pinned core). The whole bench check took 68 s for
the core and 67 s for the chip at two threads. With the old width of 300
cycles (a temporary edit for this test) the run fails as it should::

    ERROR 307681.570 ns [shift] outputs not static in shift: IRQ 0 (from 0),
    TPULSE 6021 (from 1), SPI_MISO 0 (from 0) of 7200 cycles

``signoff run ... --only gatesim`` passes 24 of 24 items at both levels
(``build/so/core_gatesim``, 2,759 s, and ``build/so/chip_gatesim``, 208 s, at
two threads each), so the shift run passes on the synthesised and final core
netlists from three random starts and from all ones. The power check runs the
same bench on the core's final netlist. That run
passes, prints ``SCAN_OUT moved in 7194 of 7200 cycles, scan chains present``,
and simulates 769.6 us in 47 s, against 701.6 us in 69 s for run core-r's.
The two ran under different machine loads, so their times do not compare.

3. Figures
----------

Every run reads the databases of runs core-r (``eco5``) and chip-r. The core's
figures below are at the workload power, as shares of 1.20 V.

===========================  ==============  ==============  ==============
Core                         core-r          full loads      full loads,
                                                             ring feeds
===========================  ==============  ==============  ==============
Shift power (mW)             38.96           44.02           44.02
Shift window (ns)            4,000           36,000          36,000
Shift IR ``VDD``             0.041%          0.046%          0.121%
Shift IR ``VSS``             0.043%          0.048%          0.122%
Functional power (mW)        44.19           not rerun       44.19
Functional IR ``VDD``        0.125%          not rerun       0.219%
Functional IR ``VSS``        0.145%          not rerun       0.233%
===========================  ==============  ==============  ==============

The shift power rose by 5.06 mW, of which sequential power took 2.65 mW
(20.84 to 23.49 mW) and combinational 2.21 mW (7.49 to 9.70 mW). Clock power
stayed at 9.9 mW. The chip's shift run gave 44.23 mW before and after with
``VDD`` at 0.048% and ``VSS`` at 0.028%, because it counts the core at a fixed
44.12 mW and its pads draw 0.11 mW in both windows. The chip's functional run
was not repeated, since nothing it reads changed.

The IR reports at 1.25 times each mode's power, chip and core added with the
chip counting the core at the core's measured power, are listed below.

===========================  ==============  ==============  ==============
Combined drop, 1.25 x        core-r, chip-r  full loads      full loads,
                                                             ring feeds
===========================  ==============  ==============  ==============
``shift``, ``VDD``           0.105%          0.117%          0.211%
``shift``, ``VSS``           0.085%          0.095%          0.187%
``shift``, share of limit    5.2%            5.9%            10.6%
``func``, ``VDD``            0.217%          not rerun       0.334%
``func``, ``VSS``            0.216%          not rerun       0.327%
``func``, share of limit     10.8%           not rerun       16.7%
===========================  ==============  ==============  ==============

From the last report (``func``)::

    VDD   core           3.284    0.2737     13.7%     1.25   (1225.2, 747.9) clkbuf_6_53_0_clk_group[3]_regs
    VDD   chip           0.725    0.0604      3.0%     0.75   (732.6, 1312.3) u_core
    VDD   combined       4.009    0.3341     16.7%     2.00

The ring feeds take the core's part from 1.9 to 3.3 mV on ``VDD`` in ``func``
and from 0.7 to 1.8 mV in ``shift``. Every figure stays well inside the core's
1.0% and the combined 2%.

4. Shift hot spot between the SRAMs
-----------------------------------

The plan names shift activity as a possible IR hot spot between the SRAM rows.
On the full-load workload with the ring feeds, the shift map
(``runs/shift_power_ir_shift.png``) shows one bowl of drop over the middle of
the core, between the north and south history SRAM rows, with its worst point
at the clock root buffer 168 um west of product bank 0, the same cell as in
run core-r. The hot spot therefore does lie between the SRAMs, but it comes
from the clock root and the distance to the ring, not from shift activity
crowded between macros. It reaches 2.54 mV at 1.25 times power (10.6% of the
limit), below the functional hot spot of 4.01 mV south of product bank 1
(``runs/shift_power_ir_func.png``). The risk is not borne out on this workload.

5. Commands
-----------

All output folders are under ``build/`` of the working copy. The core and chip
results and the core's sign-off folder of runs core-r and chip-r were linked
read only into it. Each ``signoff run`` had ``-j 2``, with the core and chip
runs side by side::

    signoff run signoff/veneer_core.toml --only bench --out build/so/core_bench
    signoff run signoff/veneer_chip.toml --only bench --out build/so/chip_bench
    signoff run signoff/veneer_core.toml --only bench --out build/so/core_bench_badwidth
    signoff run signoff/veneer_core_shift.toml --only power,ir --out build/so/core_shift_load
    signoff run signoff/veneer_chip_shift.toml --only power,ir --out build/so/chip_shift_load
    python3 scripts/targets/ir_targets.py --run --modes shift --cores 2 --out build/ir_load/work \
      --reports build/ir_load/reports --pictures build/ir_load/pictures (core and chip .odb given)
    openroad -python -no_init -threads 1 scripts/ir/core_feeds.py
    signoff run signoff/veneer_core.toml --only power,ir --out build/so/core_func_feeds
    signoff run signoff/veneer_core_shift.toml --only power,ir --out build/so/core_shift_feeds
    python3 scripts/targets/ir_targets.py --run --cores 4 --out build/ir_fed/work \
      --reports build/ir_fed/reports --pictures build/ir_fed/pictures (core and chip .odb given)
    signoff run signoff/veneer_core.toml --only gatesim --out build/so/core_gatesim
    signoff run signoff/veneer_chip.toml --only gatesim --out build/so/chip_gatesim

The ``ir_load`` reports used the configuration without the feed points.
The core's power and IR runs took 8 to 13 minutes each, the chip's about
two. ``signoff run signoff/veneer_core.toml --only bench,record --out
build/so/core_record`` and its chip counterpart were also run (see below).
The maps in ``runs/`` are the ``ir_fed`` pictures, drawn by
``scripts/targets/ir_targets.py`` with ``scripts/ir/ir_map.py``.

6. Not checked
--------------

* ``coverage`` and ``mutants`` were not run with the longer shift run. The
  bench check's runs together take more than the 40 s that sign-off suggests,
  as they did before.
* ``runs/signoff.csv`` still holds the old shift window, and the record check
  fails on it until the next recorded sign-off run::

      fail bench_shift_end_ns: 3.0768e+05, recorded as 2.3968e+05 (within 4.79e+03)
      fail bench_shift_start_ns: 2.7168e+05, recorded as 2.3568e+05 (within 4.71e+03)

  The chip's run (``build/so/chip_record``) fails on the same two figures.
* The chip's IR run places the whole core current at one node of the block,
  while the core's run holds all 190 joins at the ideal supply. The two worst
  drops are added, which is conservative for the chip part but leaves out the
  spread between joins near and far from the pads.
* The chip still counts the core at 44.12 mW (run core-k). The measured shift
  power, 44.02 mW, is now within 0.1 mW of it, so the note in
  ``signoff/veneer_chip.toml`` that the shift power is lower holds only
  narrowly.
* The feed points follow the chip database of run chip-r. A new chip or core
  layout needs ``scripts/ir/core_feeds.py`` to be run again.
