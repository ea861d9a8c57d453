# ------------------------------------------------------------------
# layer_rc.tcl   Wire parasitics for the flow's estimates
# ------------------------------------------------------------------
# The platform's values, except Metal4 and Metal5. Its Metal5 value
# (0.086 fF/um) is half of what sign-off extracts at the slow corner,
# so long nets on Metal5 met timing at global route and missed it by
# up to 1.35 ns once extracted (run core-j). A fit of sign-off's
# slow-corner capacitance against the routed length of 20,234 nets
# gave 0.126, 0.174, 0.176 and 0.180 fF/um on Metal2 to Metal5.

set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.76000E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.80000E-04
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.76000E-04
set_wire_rc -clock  -resistance 2.48603E-03 -capacitance 1.44812E-04

set_layer_rc -via Via1    -resistance 2.0E-3
set_layer_rc -via Via2    -resistance 2.0E-3
set_layer_rc -via Via3    -resistance 2.0E-3
set_layer_rc -via Via4    -resistance 2.0E-3
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
