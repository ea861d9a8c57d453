# ------------------------------------------------------------------
# runs.csv   Flow runs of the core and chip
# ------------------------------------------------------------------
# Up to core-e, slack from flow/scripts/report_timing.tcl in the func
# mode at the slow corner (setup) and the worse of both corners (hold),
# with placement parasitics and ideal clocks. From core-f on, slack at
# the clock tree and global route is the flow's own (both corners,
# propagated clocks), and at route it is sign-off's worst over both
# modes and corners. DRC is the router's marker count. Area is the
# design area that the flow reports (cells and macros).
run,level,channels,core_um,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
core-a,core,8,2120,global place,-,-,-,-,-,2054426,core_floorplan.rst
core-b,core,8,2120,detailed place,-3.51,-3317.72,-0.46,-,-,2162835,core_timing.rst
core-c,core,6,2120,placement repair,-0.72,-37.32,0.02,-,-,1675894,core_timing.rst
core-d,core,6,1870,placement repair,-0.70,-7.10,0.00,-,-,1665563,core_timing.rst
chip-a,chip,6,1870,floorplan,-,-,-,-,-,-,chip_floorplan.rst
core-e,core,6,1870,placement repair,-0.05,-0.46,0.00,-,-,1681074,core_timing_fix.rst
core-f,core,6,1870,global route,-0.017,-0.0,0.05,0,-,-,core_route.rst
core-g,core,6,1870,final,-0.023,-0.0,0.05,0,0,1825549,core_route.rst
core-g-eco,core,6,1870,ECO detailed route (stopped),-,-,-3.23,-,653469,-,core_route.rst
core-h,core,6,1870,final and sign-off,-1.906,-399.2,-0.021,0,0,1828256,core_signoff.rst
chip-b,chip,6,1870,final and sign-off,-,-,-,0,0,-,chip_signoff.rst
core-i,core,6,1870,detailed route (sg13g2_buf_8 trees),0.004,-,-,0,0,-,core_closure.rst
core-j,core,6,1870,final and sign-off,-1.347,-202.4,-0.022,0,0,1781797,core_closure.rst
chip-c,chip,6,1870,final and sign-off,-,-,-,0,0,-,chip_signoff.rst
core-k,core,6,1870,final and sign-off,-0.720,-31.3,-0.123,0,0,1785302,core_closure.rst
chip-k,chip,6,1870,GDS merge and sign-off,-,-,-,0,0,-,chip_signoff.rst
core-k-eco,core,6,1870,ECO sizing and hold buffers (not used),-0.507,-18.0,met,-,18725,-,core_closure.rst
chip-k2,chip,6,1870,drc lvs levels of chip-k (deck faults in the record),-,-,-,0,0,-,chip_signoff.rst
core-k-eco2,core,6,1870,ECO sizing and hold buffers (wires read back),-0.498,-,0.029,0,0,-,core_eco.rst
core-l,core,6,1870,final and sign-off of timing,-0.370,-8.78,-0.100,0,0,-,core_eco.rst
core-l-eco,core,6,1870,ECO sizing and hold buffers,-0.059,-0.318,0.020,0,-,-,core_eco.rst
chip-l,chip,6,1870,flow and DRC (stopped; deck faults in the record),-,-,-,0,0,-,chip_signoff.rst
core-l-eco-fix,core,6,1870,eco_fix and full sign-off,-0.051,-0.217,met,0,0,-,core_eco.rst
core-m,core,6,1870,route (new machine; base of the ECO; sign-off's SPEF in the ECO session),-1.02,-33.5,-0.11,0,0,1784602,core_rebuild.rst
core-m-eco,core,6,1870,ECO (eco_edit and eco) and full sign-off,-0.236,-7.25,-0.093,0,0,-,core_rebuild.rst
chip-m,chip,6,1870,GDS with the core-m ECO and full sign-off,-,-,-,0,0,-,chip_signoff.rst
core-m-eco2,core,6,1870,second ECO round (trial) and full sign-off,-0.208,-5.72,0.025,0,0,-,core_rebuild.rst
core-n,core,6,1870,route (speed mapping; tree balance; SRAM pair gap; sign-off's SPEF in the ECO session),-0.38,-4.35,-0.03,0,0,1793035,core_closure_n.rst
core-n-eco2,core,6,1870,ECO rounds one and two; full sign-off stopped in DRC (one open net),0.12,0,0.03,0,-,-,core_closure_n.rst
core-n-eco3,core,6,1870,ECO round three and full sign-off: SIGNOFF PASS,0.119,0,0.033,0,0,1794147,core_closure_n.rst
chip-n,chip,6,1870,GDS with the core-n round three and full sign-off: SIGNOFF PASS,2.363,0,0.513,0,0,-,core_closure_n.rst
core-o,core,6,1870,route from synthesis (balance of every delay buffer; skew trim and area recovery in the ECO),-0.18,-1.89,-0.06,0,0,-,core_closure_o.rst
core-o-eco2,core,6,1870,ECO rounds one and two (round two again after DRT-0206),-0.15,-0.21,0.06,0,-,1787902,core_closure_o.rst
core-o-eco3,core,6,1870,ECO round three; full sign-off stopped in DRC after slack failed,-0.053,-0.12,0.059,0,-,1788279,core_closure_o.rst
core-o-eco4,core,6,1870,ECO round four (final core); SIGNOFF FAIL: setup at one endpoint and one M2.b marker,-0.014,-0.01,0.059,0,1,1788318,core_closure_o.rst
core-o-eco5,core,6,1870,trial ECO round five (pin swaps; edited nets only); setup worse at sign-off,-0.028,-,-,0,-,-,core_closure_o.rst
core-o-eco6,core,6,1870,trial ECO round five on round four: sizing alone; no pin swaps on sign-off's SPEF,0.030,0,0.059,0,-,-,core_closure_p.rst
core-o-eco7,core,6,1870,trial: round four with the M2.b marker's net routed again (geometry only; router clean),-,-,-,0,-,-,core_closure_p.rst
core-o-eco8,core,6,1870,trial: pin swaps with placement estimates under sign-off's SPEF; stopped with EST-0104,-,-,-,-,-,-,core_closure_p.rst
core-o-eco9,core,6,1870,trial ECO round five (sizing alone) on round four with the M2.b net routed again; full sign-off SIGNOFF PASS,0.030,0,0.059,0,0,1788325,core_closure_p.rst
chip-eco9,chip,6,2630,chip around trial core eco9; full sign-off SIGNOFF PASS (with --record),1.437,0,0.508,0,0,-,core_closure_p.rst
core-p,core,6,1870,global route (make signoff from an empty build on 2b03173),-0.099,-0.3,-,0,-,-,core_closure_p.rst
core-p-eco4,core,6,1870,final (ECO round four; continued on 7fc4a7c after round two stopped); SIGNOFF FAIL on slack and one load,-0.0004,-0.0004,0.049,0,0,1791567,core_closure_p.rst
core-q,core,6,1870,global route (make signoff from an empty build on 2a42d0e),0.058,0.0,-,0,-,-,core_closure_q.rst
core-q-eco4,core,6,1870,final (ECO round four); full sign-off SIGNOFF PASS with lock compared; utilisation 53.02%,0.104,0,0.060,0,0,1793084,core_closure_q.rst
chip-q,chip,6,2630,chip around core-q; full sign-off SIGNOFF PASS (30 checks),1.722,0,0.545,0,0,-,core_closure_q.rst
core-q-eco5,core,6,1870,trial: tie-cell sharing on core-q's round-four core (eco_ties.tcl); full sign-off SIGNOFF PASS (29 checks; lock not compared); utilisation 52.78%,0.104,0,0.060,0,0,1785151,core_closure_r.rst
core-r,core,6,1870,final (eco5; make signoff from an empty build on dbd04d8 then its sign-off steps on 5c9b49c); SIGNOFF PASS 29 with lock compared; release run SIGNOFF PASS 30; utilisation 52.78%,0.104,0,0.060,0,0,1785151,core_closure_r.rst
chip-r,chip,6,2630,chip around core-r; SIGNOFF PASS (30 checks); release run SIGNOFF PASS 31,1.717,0,0.545,0,0,-,core_closure_r.rst
core-s,core,6,1870,ECO round three (make signoff at 8 threads in a worktree of 14ea402 with the constraints and ECO scripts of 77b5b3f to 1dd4def copied in; flow restarted from synthesis and resumed at round one; round four running at landing); insertion from the pad 3.167 ns CLK and 3.252 ns TEST_CLK slow; routed base -0.24/+0.01,0.06,0.00,0.06,0,0,-,core_closure_s.rst
core-t,core,6,1870,release 1.1 candidate (make signoff NUM_CORES=12 from an empty build on 4a1ded8); SIGNOFF FAIL 28 passed: clocks (153.26 ps clock slew at one flop; typical; limit 150); insertion from the pad 3.253 ns CLK and 3.267 ns TEST_CLK slow; utilisation 52.80%,0.105,0,0.066,0,0,1785712,core_closure_t.rst
chip-t,chip,6,2630,chip around core-t; SIGNOFF FAIL 28 passed: crossings (shift mode read through the func view) and levels (core FAIL),1.335,0,0.546,0,0,-,core_closure_t.rst
core-u,core,6,1870,final (eco5; make signoff NUM_CORES=12 from an empty build on 860135f then make release); release 1.1; SIGNOFF PASS 29 in both configurations, release runs SIGNOFF PASS 30; insertion from the pad 3.259 ns CLK and 3.273 ns TEST_CLK slow; utilisation 52.80%,0.104,0,0.060,0,0,1785692,core_closure_u.rst
chip-u,chip,6,2630,chip around core-u; release 1.1; SIGNOFF PASS 30 in both configurations, release runs SIGNOFF PASS 31,1.336,0,0.546,0,0,-,core_closure_u.rst
core-v,core,6,1870,final (eco5; make signoff NUM_CORES=12 from an empty build on 5cf758e then its sign-off steps on 6de6b71); SIGNOFF PASS 29 in both configurations; skew 0.626 ns in shift group 1 (limit 0.6) and the clear-arc target missed (-4.880 ns); utilisation 52.84%,0.100,0,0.048,0,0,1787135,core_closure_v.rst
chip-v,chip,6,2630,chip around core-v; SIGNOFF PASS 30 in both configurations,1.533,0,0.553,0,0,-,core_closure_v.rst
core-w,core,6,1870,final (eco5; make signoff NUM_CORES=12 from an empty build on 6fbf8c0 with the round-one clock step of 4c2b7f9 and the clear-arc script of 76af311 pulled in before they ran); SIGNOFF PASS 29 in both configurations; skew 0.403 ns at most (slow); clear-arc target met; utilisation 52.63%,0.115,0,0.035,0,0,1779812,core_closure_w.rst
chip-w,chip,6,2630,chip around core-w; SIGNOFF PASS 30 in both configurations,2.155,0,0.594,0,0,-,core_closure_w.rst
core-x,core,6,1870,final (eco5; make signoff NUM_CORES=12 from an empty build on 9a3e808 to its end); SIGNOFF PASS 29 in both configurations; every target met; layout the same as core-w's; release 1.2 (release runs SIGNOFF PASS 30),0.115,0,0.035,0,0,1779812,core_closure_x.rst
chip-x,chip,6,2630,chip around core-x; SIGNOFF PASS 30 in both configurations; release runs SIGNOFF PASS 31,2.155,0,0.594,0,0,-,core_closure_x.rst
core-y,core,6,1870,final (eco5; make signoff NUM_CORES=12 from an empty build; flow of 753ff15 with input diodes); SIGNOFF FAIL electrical in both configurations (A_DOUT[1] of g_history[1] 64.86 fF over 64); strict antenna deck no marker,0.095,0,0.031,0,0,-,core_closure_y.rst
core-z,core,6,1870,final (eco5 with SRAM output buffers; make signoff NUM_CORES=12 on 532bcbc over run core-y's build through ECO round four); SIGNOFF PASS 29 in both configurations; every target met; strict antenna deck no marker,0.095,0,0.031,0,0,-,core_closure_z.rst
chip-z,chip,6,2630,chip around core-z; SIGNOFF PASS 30 in both configurations; strict antenna deck no marker,2.098,0,0.588,0,0,-,core_closure_z.rst
