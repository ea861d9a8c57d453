# ------------------------------------------------------------------
# layer_rc.tcl   Wire parasitics for the flow's estimates, per corner
# ------------------------------------------------------------------
# The platform's values, except Metal4 and Metal5. Its Metal5 value
# (0.086 fF/um) is half of what sign-off extracts at the slow corner,
# so long nets on Metal5 met timing at global route and missed it by
# up to 1.35 ns once extracted (run core-j). A fit of sign-off's
# slow-corner capacitance against the routed length of 20,234 nets
# gave 0.126, 0.174, 0.176 and 0.180 fF/um on Metal2 to Metal5; Metal2
# and Metal3 keep the platform's higher values.
#
# Sign-off extracts once and scales the capacitance by 1.12 at the slow
# corner and by 0.88 at the fast one. The values below are the slow
# corner's; a session with a fast corner gets them scaled by 0.88/1.12,
# so that hold repair there sees the fast corner's lighter load and
# does not stop short of sign-off's hold figures.

namespace eval layer_rc {
  variable slow_capacitance {
    Metal1 1e-10
    Metal2 1.69121E-04
    Metal3 1.82832E-04
    Metal4 1.76000E-04
    Metal5 1.80000E-04
  }
  variable resistance {
    Metal1 8.54576E-03
    Metal2 2.53519E-03
    Metal3 1.54329E-03
    Metal4 6.31424E-04
    Metal5 6.84051E-04
  }
  variable signal_wire {2.07259E-03 1.76000E-04}
  variable clock_wire  {2.48603E-03 1.44812E-04}
  # Capacitance of each corner against the slow corner's
  variable scale {slow 1.0 fast [expr {0.88 / 1.12}]}
}

proc layer_rc::apply {factor args} {
  variable slow_capacitance
  variable resistance
  variable signal_wire
  variable clock_wire
  dict for {layer cap} $slow_capacitance {
    set_layer_rc -layer $layer -resistance [dict get $resistance $layer] \
      -capacitance [expr {$cap * $factor}] {*}$args
  }
  set_wire_rc -signal -resistance [lindex $signal_wire 0] \
    -capacitance [expr {[lindex $signal_wire 1] * $factor}] {*}$args
  set_wire_rc -clock -resistance [lindex $clock_wire 0] \
    -capacitance [expr {[lindex $clock_wire 1] * $factor}] {*}$args
}

# Every corner first, then each corner that the session defines
layer_rc::apply 1.0
foreach {corner factor} [subst $layer_rc::scale] {
  if {[sta::find_scene $corner] ne "NULL" && [sta::find_scene $corner] ne ""} {
    layer_rc::apply $factor -corner $corner
    puts "layer_rc: corner $corner, capacitance x [format %.3f $factor] of the slow corner's"
  }
}

set_layer_rc -via Via1    -resistance 2.0E-3
set_layer_rc -via Via2    -resistance 2.0E-3
set_layer_rc -via Via3    -resistance 2.0E-3
set_layer_rc -via Via4    -resistance 2.0E-3
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
