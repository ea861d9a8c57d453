.. ------------------------------------------------------------------
.. core_closure_v.rst   Runs core-v and chip-v: two RTL faults mended
.. ------------------------------------------------------------------

Runs core-v and chip-v: two RTL faults mended, clear arcs timed
===============================================================

1. Cause and fix
----------------

Three faults were found after release 1.1 (commit 860135f, runs core-u
and chip-u). Two are in the RTL and were mended in commit 5cf758e, the
third is a gap in the timing that this run measured but did not mend.

**Carrier word and a dump in its history write.** A ``CARR_FREQ`` write
whose load request reached the loop between a dump's register load (*T*\ +2)
and its done pulse (*T*\ +11) did not win over that dump's loop update. The
product unit held the channel's loop from the write and cleared the hold
when a dump entered the queue (``accept``, *T*\ +11), so the dump loaded
before the write cleared it and its pass updated the word. The hold now
clears when the channel's next dump registers load (the epoch pulse, wired
into the product unit as ``dump_load``), a load in the request's own cycle
counting as later.

**History count at a disable in the done-pulse cycle.** The dump count
followed the done pulse alone and the history count the done pulse with
the enable, so a disable in *T*\ +11 left them one apart (``CH_STATUS``
0x0000_2003). The history count now follows the done pulse alone, and
``accept`` still gates the queue.

The bench checks both (commit 6de6b71). On the RTL before 5cf758e the loop
run failed at every request in *T*\ +3 to *T*\ +11 and the registers run at
the disable in *T*\ +11::

    ERROR [carrier word during the dump write] CARR_FREQ after a load request in cycle T+5: expected fffc5eab, seen fffc5d2d
    ERROR [disable at the done pulse] CH_STATUS counts after a disable in cycle T+11 of the fourth dump: expected 00002004, seen 00002003

**Soft-reset assertion through clear arcs.** The datapath and sample-path
soft resets are requested by core-clock flops (``dp_reset``, ``samp_reset``
and the BIST's ``dp_hold``) and asserted through the clear of their
synchronizers, so within the cycle after the request the clear reaches
registers that the resets keep, through the clear arcs of the synchronizer
and of the cleared flops. The timer leaves these paths out unless
``sta_preset_clear_arcs_enabled`` is set, and neither sign-off nor the flow
sets it. ``scripts/targets/clear_arcs.tcl`` now times them (section 4).
They miss by up to 4.88 ns at the slow corner, and the miss stands in
``signoff/pending``.

No ECO script or metal patch outside the flow's own stages belongs to
release 1.1's layout, so none is kept aside for it.

2. Run
------

Runs core-v and chip-v are one ``make signoff NUM_CORES=12`` in a fresh
clone of commit 5cf758e with an empty build folder, started at 21:45 UTC.
At 22:09, during the base route, the clone was fast-forwarded to 6de6b71,
which adds the bench checks, the document changes, the clear-arc script
and CI's coverage step and changes no file that the flow reads, so the
sign-off steps ran the new bench. ``make`` had read its Makefile before,
so the targets step ran without the clear-arc measurement, which ran on
the same databases afterwards (section 4).

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Stage
     - Ended
     - Note
   * - Synthesis, floorplan, placement, clock tree
     - 21:58
     - 61,887 cells from synthesis (core-u 61,900)
   * - Routed base
     - 22:33
     - flow timer on sign-off's parasitics: -0.20 ns setup, 0.00 ns hold
   * - ECO rounds one to four
     - 23:07, 23:47, 00:16, 00:39
     - at the start of rounds two to four: -0.04/-0.01, -0.02/+0.05,
       +0.10/+0.05 ns
   * - Tie-cell sharing (``eco5``), core views, chip to GDS
     - 00:54, 01:14, 01:16
     - 1,090 tie cells removed
   * - Sign-off steps (``make signoff`` ends)
     - 03:06
     - status 2: the targets step 1 (skew), the other ten steps 0; the
       core's configurations ended at 02:27, the chip's at 02:52

The slack figures are the flow timer's at the start of each ECO round, on
sign-off's parasitics of the round before; run core-u had -0.37/+0.01 ns
at its base and +0.10/+0.06 ns after round three.

3. Sign-off
-----------

The core's two configurations ended::

    SIGNOFF PASS veneer_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS veneer_core_shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the chip's::

    SIGNOFF PASS veneer_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS veneer_chip_shift: 30 passed; not applicable: frozen, rebuilt, faults, record

The chip's slack through the core's views is +1.533 ns setup and +0.553 ns
hold, and its LVS compares 24 of 24 items. The scan and BIST simulations
of both levels and the IR reports at 1.25 times power passed (func
0.324% ``VDD``, shift 0.213% ``VDD``).

The bench passed 18 of 18 items with the two new checks, and the control
mutant draw now catches 20 of 20 (run core-u: 19 of 20). Its survivor
there, mutant 107 (``freq_wr[head_channel]`` stuck at 0 in the loop enable
taken at a pass start), is now caught by the loop run, the run that holds
the new carrier-word check; which of its requests catches it was not
traced. The first draw still has three survivors (27 of 30).

The project's targets pass except the skew of shift group 1 at the slow
corner, in ``make signoff``'s targets step and in an earlier run of
``scripts/targets/run_targets.sh`` on the same databases beside it (the
chip's SPEF from ``signoff run --only parasitics`` on the same chip build),
which gave the same figures::

    skew shift_clk1 slow  0.626 ns  limit 0.600  FAIL  (2642 sinks, 4 SRAM, late 0.626, early 0.566, spef slow_1p08V_125C.spef)

The latest sink is ``u_bank_port/pb_dvalid``, 13.256 ns against 12.630 ns
for the earliest, on the branch ``clkbuf_4_14_0`` and ``clkbuf_5_28__f`` of
``clk_group[1]``, where each ``sg13g2_buf_8`` drives 0.26 to 0.27 pF. Run
core-u read 0.493 ns in the same group with the same flow. The miss stands
in ``signoff/pending``. It was not mended, since a clock ECO needs the rounds
after it and sign-off again.


4. Soft-reset assertion through the clear arcs
----------------------------------------------

``clear_arcs.tcl`` reads the final core (``eco5/6_final.odb``) with
sign-off's SPEF of one corner and the func SDC, every net annotated, and
sets ``sta_preset_clear_arcs_enabled``. For each synchronizer it times
every path from the request flops through the synchronizer's output, which
only the clear arc joins to them, and judges every endpoint except those of
registers that the same reset clears (found by the output's fan-out to
reset pins with the arcs off), since the clear holds those through the
cycle. Registers without a reset are counted. ::

    clear u_dp_sync setup slow: worst slack -4.880 ns over 1909 endpoints of kept registers (14558 of cleared ones left out), from u_memory_bist/dp_hold$_DFFE_PN0P_ to u_product_unit/u_complex_multiplier/current_for_q[30]$_DFFE_PP_/D, at least 0.000 FAIL
    clear u_samp_path_rd_sync setup slow: worst slack -1.450 ns over 249 endpoints of kept registers (79 of cleared ones left out), from u_register_block/samp_reset$_DFFE_PN1P_ to g_slice[1].u_slice/u_rotation_bank/rot_i[32]$_DFF_PN0_/D, at least 0.000 FAIL

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Reset, check
     - Slow (ns)
     - Fast (ns)
     - Endpoints
   * - Datapath, setup
     - -4.880
     - +2.780
     - 1,909
   * - Datapath, hold
     - +3.320
     - +1.210
     - 1,903
   * - Sample path, setup
     - -1.450
     - +3.880
     - 249
   * - Sample path, hold
     - +1.700
     - +0.590
     - 234

Among the kept registers the worst at the slow corner are the complex
multiplier's operand registers (no reset, -4.88 ns), ``CARR_FREQ``
(-4.73 ns), ``QUEUE_OVF`` (-4.34 ns), the time pulse counter (-3.48 ns),
the register block's read data (-3.20 ns) and ``IRQ`` (-2.67 ns). The
datapath reset's tree to about 7,000 flops takes most of the cycle before
the cleared flops' outputs change. For the sample-path reset, the slices
keep their state and the rotation banks take data from the cleared sample
distribution.

The script first took the slack of the first path group in its report (a
``max_delay`` crossing), not the worst over all groups, and read +1.760 ns
on the clock-tree database and +0.440 ns on the final core; commit e752250
states those figures, which are wrong. With the arcs left off
(``CLEAR_ARCS=0``) it finds no path through either output and fails.

The miss is not mended here. The mend makes the kept registers' loads
depend on the registered request, so that each such path becomes an
ordinary one that sign-off times; that is an RTL change and needs a new
layout. ``make signoff`` runs the measurement in its targets step from
commit e752250 on, so it fails there until then.

5. Figures before and after
---------------------------

Release 1.1 (runs core-u and chip-u, ``runs/core_closure_u.rst``) against
this run. Both come from ``make signoff`` of the same flow and thread
count.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - core-u/chip-u
     - core-v/chip-v
   * - Setup, func slow; shift slow (core sign-off)
     - +0.104 ns; +1.977 ns
     - +0.100 ns; +2.032 ns
   * - Hold, func fast; shift fast (core sign-off)
     - +0.060 ns; +0.066 ns
     - +0.048 ns; +0.048 ns
   * - Worst clock slew, typical
     - 126.49 ps
     - 115.73 ps
   * - Insertion from ``CLK``; from ``TEST_CLK`` (slow, chip flat, from the pad pin)
     - 3.259 ns; 3.273 ns
     - 3.360 ns; 3.408 ns
   * - Skew in the shift groups, slow
     - 0.339, 0.493, 0.379, 0.350 ns
     - 0.308, 0.626, 0.340, 0.343 ns
   * - Soft-reset assertion through clear arcs, setup slow
     - not measured
     - -4.880 ns (datapath), -1.450 ns (sample path)
   * - Power, core func; core shift (typical)
     - 44.32 mW; 44.10 mW
     - 44.41 mW; 44.21 mW
   * - IR of the core alone, worst rail (func; shift)
     - 0.233%; 0.122%
     - 0.216%; 0.122%
   * - Hold buffers; utilisation over the core less the keep-out
     - 0.87% (719 cells); 52.80%
     - 0.88% (727 cells); 52.84%
   * - Cells at synthesis; placed
     - 61,900; 71,098
     - 61,879; 71,207
   * - Mutants, first and control draws
     - 90% (27 of 30), 95% (19 of 20)
     - 90% (27 of 30), 100% (20 of 20)
   * - Chip slack through the core's views (chip sign-off)
     - +1.336 ns setup, +0.546 ns hold
     - +1.533 ns setup, +0.553 ns hold
   * - Power, chip func; chip shift
     - 44.67 mW; 44.40 mW
     - 44.77 mW; 44.50 mW
   * - IR at 1.25 times power, core and chip combined (func; shift)
     - 0.327%; 0.212% ``VDD``
     - 0.324%; 0.213% ``VDD``

6. Not done
-----------

* The clear-arc miss and the group 1 skew miss are not mended
  (``signoff/pending``).
* No ``make release`` and no ``make handoff`` ran on these runs.
* The port slack was not read again with budgets from this run's mean
  arrivals (``CLK`` 3.096 ns, ``TEST_CLK`` groups 3.078 to 3.197 ns, slow),
  which are later than the budgets' by up to 0.059 ns. Sign-off's port
  slack with the budgets as they stand is +1.413 ns (output setup,
  ``IRQ``) and +0.243 ns (output hold, ``SCAN_OUT``, fast).
* The tester intervals of the integration notes, section 5.1, come from
  this run's chip through ``scripts/targets/tester_intervals.tcl``, which
  does not time the root multiplexer's select.
