.. ------------------------------------------------------------------
.. core_timing.rst   Placed slack of the core
.. ------------------------------------------------------------------

Placed slack of the core
========================

1. Result
---------

After placement and setup repair, the six-channel core misses the
7.30 ns clock by 0.70 ns at the slow corner in the functional mode,
against a target of -0.37 ns for this stage. The worst paths are the
second stage of the complex multiplier, which is deep logic without
buffers, so the RTL has to change there. The shift mode misses by
0.38 ns on the RST_N distribution, which the clock tree stage repairs.

2. Method
---------

Slack was read by ``flow/scripts/report_timing.tcl`` on
``3_6_place_repair_timing.odb`` (``make timing``) with placement
parasitics and ideal clocks, scan flops and clock gates in, 5% derates
early and late on cells and nets, and the setup uncertainty of each
clock. The test controls were held by case analysis, as sign-off holds
them; the flow itself repairs with them free.

3. Runs
-------

The table gives the functional mode at the slow corner.

=====================  ========  =======  ========  ========  =========
Run                    Channels  Core     WNS (ns)  TNS (ns)  Hold (ns)
=====================  ========  =======  ========  ========  =========
3_place, no repair     8         2120 um  -3.51     -3317.7   -0.46
3_6, setup repair      6         2120 um  -0.72     -37.3     0.02
3_6, setup repair      6         1870 um  -0.70     -7.1      0.00
=====================  ========  =======  ========  ========  =========

Without repair, ``repair_design`` leaves chains of ``sg13g2_buf_1``
on every high-fanout select (up to 2.5 ns on one path); setup repair
removes them. The shift mode at the slow corner reads -0.38 ns (TNS
-19.8 ns) and both modes meet hold at the fast corner.

4. Paths that the RTL causes
----------------------------

The paths below stay after repair. Levels count cells from the
launching flop to the endpoint; arrival includes clock-to-output.

==========================================  ==========================================  ======  =======  ========
Start                                       End                                         Levels  Arrival  Slack
==========================================  ==========================================  ======  =======  ========
``u_complex_multiplier/iq_high[1]``         ``u_complex_multiplier/x_q[31]``            39      7.35     -0.70
``g_slice[2].u_slice/select[1]``            ``g_slice[2].u_slice/sat_event[1]``         29      7.01     -0.29
``u_code_nco/chip[0]`` (slice 1, ch 1)      ``u_e5bq/register1[7]``                     28      7.00     -0.27
``u_complex_multiplier/ii_high[0]``         ``u_complex_multiplier/x_i[30]``            38      6.94     -0.27
``u_dump_queue/queued[2]``                  ``u_register_block/queue_ovf_flag``         17      6.99     -0.25
``u_history_fetch/cur_q[5]``                ``u_complex_multiplier/qq_low[22]``         40      6.87     -0.14
==========================================  ==========================================  ======  =======  ========

The multiplier's second stage forms ``x_i`` and ``x_q`` as a sum of
four 33-bit operands in one cycle (two shifted high products and two
low products), with one buffer on the path; its first stage, the
16 x 8 products, has 40 levels and 0.14 ns to spare. Splitting the
final sum over the existing pipeline (the high and low sums in one
cycle, their sum in the next) or a carry-save form would close it.
The tap path adds the saturation of all eight taps into ``sat_event``
behind the 17-bit accumulate. The code path fans ``chip[0]`` out to
all four generators before their reload select.

5. Not checked
--------------

No clock tree was built, so skew, insertion and the port budgets that
count from the mean clock arrival are not yet in these figures. Hold
was repaired with ideal clocks only.
