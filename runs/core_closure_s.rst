.. ------------------------------------------------------------------
.. core_closure_s.rst   Run core-s: clock entry, budgets, recipe
.. ------------------------------------------------------------------

Run core-s: clock entry, port budgets and the sign-off recipe
=============================================================

1. Changes against release 1.0
------------------------------

Release 1.0 (commit 5c9b49c, runs core-r and chip-r) was read again as chip
integration would read it. The changes below landed on main after it. The
insertion, annotation, views, power and ECO changes have run records of their
own (``runs/clock_insertion.rst``, ``runs/core_views.rst``,
``runs/shift_power_ir.rst``, ``runs/eco_steps.rst``).

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Change
     - Commits
   * - Insertion from every clock pad
     - Measured per pad, group, mode and corner, from the pad pin; a
       ``sg13g2_buf_16`` at the ``CLK`` and ``TEST_CLK`` pins and beside each
       group gate
     - bc66b43, 87d71b0, e6b1da6
   * - Flat annotation
     - Chip and core SPEF joined per boundary net; 0.1% bare at most, no
       bare clock net, count in every report
     - 201125f, 4fb0fef
   * - Shift workload
     - Chains loaded with random data before a power window of one more
       full load (7,200 ``TEST_CLK`` edges in all)
     - 4c56c7d
   * - Core IR feed points
     - 92 ``VDD`` and 98 ``VSS`` points where the chip's ring joins the
       core's straps
     - 4e859d4
   * - Views per corner and mode
     - Six Liberty views from sign-off's SPEF and SDCs, each in a session
       of its own; the chip times each mode through its own views
     - d26bff3, af3c9de
   * - Port budgets
     - Derived from the measured mean arrival at both corners
     - 77b5b3f
   * - ECO steps
     - Limit step passes over a pin it cannot size; failed hold repair
       stops the stage; Metal2 notch rule in place of the hand list; power
       recovery gives back cells that it pushed over a limit;
       ``repair_design`` frees the scan-out buffers
     - 8ae905e, 83d6b3b, b80aa43, 1dd4def
   * - ``make signoff``
     - A sign-off step passes only on ``SIGNOFF PASS``; the shift
       configurations run in full; ``make release`` checks both verdicts
     - 9995745
   * - Chip shift mode
     - ``RST_N`` held high, as in the core's shift mode
     - 59b02e0

2. Clock insertion
------------------

With both halves of every pad-to-core net annotated, run core-r misses the
3.5 ns target from ``CLK`` and ``TEST_CLK``. Counted from the pad pin, the
latest arrival at the slow corner is 3.582 ns from ``CLK`` (group 3) and
3.875 ns from ``TEST_CLK`` (group 3); from the port's ideal edge, ahead of the
board driver that the SDC models (0.297 ns), it is 3.880 ns and 4.172 ns.
Two causes were found on the clock paths. ``TEST_CLK``, which the flow's
constraints do not clock, had a ``sg13g2_buf_1`` port buffer and a repair
buffer ahead of its 0.9 mm trunk (0.58 ns in the two buffers and their wires
at the slow corner). Each ``sg13g2_slgcp_1`` group gate
drove its branch's wire itself (0.40 ns with a 0.44 ns output slew on group
3), and that branch came out 0.3 ns later than the others once extracted,
although the tree was balanced on placement estimates.

The fix puts a ``sg13g2_buf_16`` at each of the two pins once the tree is
built, in place of the port and repair buffers, and one beside each group
gate (``clock_entry.tcl``, ``clock_balance.tcl``). At the tree, on placement
estimates, the shift groups' latest arrival fell from 3.97 to 4.04 ns to
3.02 to 3.09 ns and the functional groups' from 3.16 to 3.23 ns to 3.07 to
3.14 ns, in a trial from run core-r's placement. On that trial's global
route group 3 is no longer late (median
2.955 ns against 2.87 to 2.98 ns for the others, where run core-r's global
route had 3.443 against 3.16 to 3.21 ns).

Run core-s's routed base and its core after ECO rounds one and three, each
extracted by sign-off, were timed flat inside run chip-r's chip (the pins and chip are
unchanged). ECO round one's skew trim on sign-off's parasitics took group 1's
late bank branch in by 0.09 ns. The mean arrivals after round one lie within
0.03 ns of the base's, from which the budgets of section 3 come. The table gives the latest
arrival from the pad at the slow corner, in ns.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Pad, clock
     - Group 0
     - Group 1
     - Group 2
     - Group 3
   * - ``CLK``, core-r
     - 3.214
     - 3.352
     - 3.222
     - 3.582
   * - ``CLK``, core-s base
     - 3.082
     - 3.253
     - 3.074
     - 3.166
   * - ``TEST_CLK``, core-r
     - 3.507
     - 3.644
     - 3.515
     - 3.875
   * - ``TEST_CLK``, core-s base
     - 3.161
     - 3.332
     - 3.153
     - 3.244
   * - ``CLK``, core-s after ECO round one
     - 3.088
     - 3.159
     - 3.080
     - 3.164
   * - ``TEST_CLK``, core-s after ECO round one
     - 3.169
     - 3.240
     - 3.161
     - 3.246
   * - ``CLK``, core-s after ECO round three
     - 3.095
     - 3.166
     - 3.080
     - 3.167
   * - ``TEST_CLK``, core-s after ECO round three
     - 3.180
     - 3.251
     - 3.165
     - 3.252

``SAMP_CLK`` (0.856 ns) and ``SPI_SCK`` (1.467 ns) were inside the limit
before and after. At the fast corner the latest arrival is 1.534 ns on run core-r and
1.420 ns on run core-s's base (1.386 ns after round three).

The latest register of group 1 on run core-s is a bank read-data register
(``u_bank_port/u_bank0/rdata[30]``). Its path at the core level, slow corner,
with the base's sign-off parasitics:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Delay (ns)
     - Load (pF)
   * - ``clock_entry_CLK`` (``sg13g2_buf_16``) into the trunk
     - 0.125
     - 0.176
   * - Root multiplexer
     - 0.283
     - 0.018
   * - Two root buffers
     - 0.335
     - 0.174
   * - Group gate 1
     - 0.277
     - 0.019
   * - ``clock_gate_drive_1``
     - 0.147
     - 0.030
   * - Three delay buffers of the tree builder
     - 0.275
     -
   * - Register branch, eight buffers down to the leaf
     - 1.349
     - up to 0.261

Its three lowest branch buffers drive up to 0.26 pF each; on the global
route of the trial, sizing every ``sg13g2_buf_8`` of the tree that drives over
0.10 pF to ``sg13g2_buf_16`` (36 cells) took the groups' latest arrival down
by 0.05 to 0.11 ns. That change was not made, so that the release build
repeats this run.

3. Port budgets
---------------

The core's budgets now follow from each clock's mean arrival from its pad
(integration notes, section 2). They were first derived from runs core-r and
chip-r (commit 77b5b3f), which run core-s's flow read, and then again from
run core-s's routed base, whose clock entry buffers moved the arrivals by up
to 0.66 ns; the release build reads the second set. The budgets that moved
most:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Budget
     - Release 1.0 (ns)
     - From core-r (ns)
     - From core-s base (ns)
   * - ``IRQ``, ``TPULSE`` output delay
     - 2.85
     - 3.06
     - 2.84
   * - ``SCAN_OUT`` output delay
     - 23.6
     - 23.95 to 24.28
     - 23.57 to 23.66
   * - ``SCAN_IN`` input minimum
     - -3.2
     - -3.12 to -3.45
     - -2.74 to -2.83
   * - Sample input minimum
     - 0.5
     - 0.26
     - 0.27

The core's timing of run core-r with these budgets (``signoff run
signoff/veneer_core.toml --only timing``) fails hold and removal from
``SPI_MOSI`` and ``SPI_CS_N`` at the fast corner (-0.386 ns, -0.307 ns),
because the SPI inputs' minimum (-1.32 ns from core-r, -1.29 ns from core-s)
comes from the slow corner and is held at every corner. The flow reads the same constraints and repairs against
them, so a build with them repairs those paths.

4. Sign-off recipe
------------------

``signoff`` exits 0 on ``SIGNOFF OPEN`` and ``SIGNOFF PARTIAL``. The recipe's
sign-off steps now write a non-zero status unless the run's last verdict line
is ``SIGNOFF PASS``. In a scratch copy of run chip-r's sign-off with a goal
past the design (``power_mw`` at most 1 mW) and its pending row, the chip's
run ended::

    OPEN  goals        2 of 3 items passed, 0 s
            fail power_mw: 44.509 (at most 1) [open: scratch goal past the design, ...]
    SIGNOFF OPEN veneer_chip (not signed off): 29 passed; open: goals; ...

and the recipe's status and end check gave::

    veneer_chip verdict 0
    make: *** [Makefile:393: signoff-status] Error 1

5. Run core-s
-------------

Run core-s is ``make signoff`` at eight threads in a worktree of commit
14ea402 with an empty build folder, started at 19:49. The constraints and ECO
scripts of later commits (77b5b3f, 8ae905e, 83d6b3b, b80aa43) were copied in
while it ran. ORFS follows the SDC's date, so the copy at 20:05 started the
flow again from synthesis at 20:36, and the routed base and ECO read the
budgets of commit 77b5b3f. Its core flow files then equal those of commit
1dd4def; commit b1b69a5 derived the budgets again from its routed base, so
a build of a later commit differs from it in its constraints. The routed base was ready at 21:25. Read with sign-off's
parasitics at the start of ECO round one, it has -0.24 ns setup and
+0.01 ns hold in the flow's timer (run core-r's base: -0.10 ns and
+0.03 ns).

ECO round one stopped at 21:58 with ``RSZ-3006``: ``repair_design`` buffered
the net of a chain's last flop and could not move the held scan-out buffer
behind the new one. Commit 1dd4def frees those buffers while
``repair_design`` runs. A second ``make signoff`` in the same folder then
began to clean the placement, because the copied SDC is also an input of the
placement stamp; it was stopped at once, and ``make -o route -o cts -o place
-o synth -o floorplan signoff`` resumed at ECO round one at 22:02 on the
routed base above.

The flow's timer on sign-off's parasitics, read at the start of each round,
compared with run core-r at the same points:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Point
     - core-s setup (ns)
     - core-s hold (ns)
     - core-r setup (ns)
     - core-r hold (ns)
   * - Routed base
     - -0.24
     - +0.01
     - -0.10
     - +0.03
   * - After round one
     - -0.01
     - +0.04
     - +0.01
     - +0.05
   * - After round two
     - -0.08
     - +0.06
     - +0.10
     - +0.06
   * - After round three
     - +0.06
     - +0.06
     - +0.10
     - +0.06

Round two's power recovery gave 43 drivers their earlier cells back, with no
pin over a limit before or after, and its limit step passed over one SRAM
output (``A_DOUT[0]`` of a history SRAM, 0.0643 pF against 0.0640 pF), which
no cell drives. Round two read +0.14 ns in the flow's own extraction and
-0.08 ns (total -0.25 ns) on sign-off's, where run core-r's round two gained
0.09 ns. The four failing endpoints were the complex multiplier's product
registers (group 3, -0.076 ns at worst), whose capture clock the gate driver
made earlier. Round three, which sizes on sign-off's parasitics, met them:
+0.06 ns setup and +0.06 ns hold with no failing endpoint.

6. Not done
-----------

Run core-s is not a release run: its inputs changed while it ran, and it was
restarted. ECO round four, the tie-cell stage, the chip around it, its
sign-off and the flat timing of its final core were not finished when this
record was written. Release 1.1 needs one ``make signoff`` and ``make release`` from
a clean checkout.
